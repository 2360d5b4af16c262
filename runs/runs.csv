run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice_place_1,uncommitted,place,-55.8,-2913.3,-1.7,,,9244.4
slice_place_2,uncommitted,place,-47.7,-5054.6,-1.5,,,9217.8
slice_place_3,1c4b4a2,place,-3.2,-11.7,-1.5,,,9217.7
slice_place_4,7ca40fd,place,0.5,0.0,-1.6,,,9234.3
slice_cts_1,1c4b4a2,cts,0.3,0.0,0.0,,,9866.6
top_place_1,uncommitted,place,-374.0,-314858.6,1.4,,,3378.6
top_place_2,uncommitted,place,-950.7,-656821.3,0.6,,,3706.1
top_place_3,uncommitted,place,-631.5,-122904.7,0.2,,,3887.1
top_cts_1,uncommitted,cts,-6288.5,-2814543.2,-10559.5,,,4193.9
top_place_4,uncommitted,place (stopped in repair),-601.6,-52085.7,,,,
slice_route_1,1c4b4a2,route (detailed stopped in pass 2),-0.2,-0.3,0.0,0,2242,9883.6
top_place_5,4383f5b,place,-492.1,-97966.4,-7.9,,,3743.5
top_place_5b,4383f5b,place,-324.2,-47623.3,-34.3,,,3914.6
slice_place_5,56f8c42,place,-6.5,-27.9,0.1,,,10217.8
slice_cts_2,56f8c42,cts,0.1,0.0,-0.2,,,10868.3
slice_route_2,56f8c42,global route (detailed not started),-0.1,-0.1,0.0,0,,10893.8
slice_cts_3,4541bc6,cts,0.0,0.0,0.0,,,10861.9
slice_route_3,13ddc48,"final (routed, GDS and views)",7.4,0.0,-7.6,0,0,10876.3
top_place_6,uncommitted,place (stopped in the timing-driven repair),,,,,,
top_place_7,uncommitted,place,0.7,0.0,-12.7,,,3044.6
top_cts_2,uncommitted,cts,-119.0,-176.9,-19.4,,,3628.0
top_cts_3,9bc1a97,cts,-32.2,-55.5,7.3,,,3545.4
top_place_8,uncommitted,place,18.6,0.0,-26.5,,,2918.2
top_cts_4,uncommitted,cts,-32.7,-32.7,5.0,,,3380.1
top_place_9,b97a09a,place,129.1,0.0,-26.6,,,2983.6
top_cts_5,b97a09a,cts,35.8,0.0,9.5,,,3470.7
top_route_1,b97a09a,global route (repair stopped with GRT-0228),-272.3,-5379.6,,0,,
slice_route_4,90156d1,"final (routed, repaired, GDS, views and sign-off run so_slice_1)",11.5,0.0,6.4,0,0,11280.8
slice_route_4b,e4055cc,final (slew swap in the routed repair; sign-off run so_slice_2),11.5,0.0,6.4,0,0,11280.8
slice_route_4c,250f20f,final (routed repair with the macro margin; sign-off run so_slice_3),11.5,0.0,6.4,0,0,11280.8
top_route_2,1fd70ad,"final (routed, buffer repair after routing, GDS and views; sign-off runs so_top_2 and so_top_ir)",-6.2,-15.0,-29.3,0,0,3764.7
slice_route_5,19cf7d1,area recovery of the routed slice (not adopted: detailed route stopped with DRT-1231),,,,,,
top_route_3,19cf7d1,global route (stopped at the -30 ps floor with a padded register tree),-69.3,-261.1,,0,,
top_route_4,19cf7d1,final (routed repair with 20% slew margins; timing and IR sign-off run so_top_4t),-105.4,-549.3,-27.0,0,0,
top_route_5,dc90e77,final (routed repair at the slew limits; sign-off runs so_top_5 and so_top_5_drc),-72.5,-289.0,-21.9,0,0,3785.2
top_route_6,fac3020,final (slice clock pins trimmed on global route parasitics; sign-off runs so_top_6 and so_top_6_drc),-17.4,-17.4,7.2,0,0,3701.9
top_route_7,fde6102,final (second routed repair pass on the first pass's extraction; sign-off runs so_top_7 and so_top_7_drc),-1.1,-1.1,9.3,0,0,3705.0
slice_route_6,38203f5,final (rebuilt with the 800 um lane budgets and port buffers at the pins; sign-off run so_slice_4),4.2,0.0,6.6,0,0,11289.1
top_route_8,1a13a8f,final (rebuilt on slice_route_6; second routed pass upsizes slew drivers; sign-off runs so_top_8 and so_top_8_drc),-27.4,-27.4,3.1,0,0,3677.5
top_route_8b,5a6a935,final (Vt swap pass on top_route_8's routed database; sign-off run so_top_8b),7.3,0.0,6.3,0,0,3677.5
slice_route_8,1b71598,global route (three cores for 52% utilization: 51.35% and 52.8% after the clock tree and 52.6% after global routing; not adopted),0.0,0.0,,0,,
top_gr_9,94f0c08,global route (trial on slice_route_6 views with pin slew limits; M7 pairs at the slice edges; port leaf trim),-3.4,-5.5,4.4,0,,
top_route_9,0d17ec3,routed repair (second pass; its database was lost when the pass stopped on a changed script; no final stage or sign-off; hold is the shift-mode core_rst_n miss at FF on the first pass extraction),-25.0,-29.0,-126.2,0,0,
slice_route_9,78e230c,signed off (so_slice_5b: SIGNOFF PASS; scan chains ordered by clock leaf; 51.86% utilization; routed clean; routed repair by Vt swaps alone),8.2,0.0,3.9,0,0,10896
top_cts_3,9bc1a97,clock tree (long tree wires repaired until none is over 150 um; on top_route_9 placement),44.9,0.0,,,,
top_gr_10,67fc6ef,global route (trial on slice_route_9 clocked views at 4 threads; first route's parasitics read back for the repair after GRT-0183 stopped it; no detailed route),-39.6,-120.9,,0,,
bench_13,449adf2,"bench (twelve runs one at a time; 41,562 cycles in 38.2 s; 34.6 s for 78e230c)",,,,,,
top_route_10,78e230c,routed repair (on slice_route_9 views; both routed passes routed clean; last Vt swap pass left 7 setup endpoints below 0 and 244 hold endpoints below its 6 ps margin; no final stage or sign-off; figures of the extraction after the second pass),-121.2,-532.7,-76.8,0,0,
drop_rate_14,382a725,"bench drain step at DROP_WALKS 4, 8 and 16 (cells per cycle with no other traffic 1.55, 1.77, 1.69; at 80% dequeue load 1.17, 1.34, 1.52)",,,,,,
bench_14,fa1a84b,"bench, mutants and coverage of the mended slice RTL (46,995 cycles; slice mutants 27 of 30 and 18 of 20 control; coverage slice 99.1%/99.0%, top 99.4%/99.4%)",,,,,,
slice_route_10,78b9761,"global route (mended RTL at growth 1.100; 51.6% after the clock tree stage with 1,639 hold buffers; 781.7 mm without overflow; repair ended at -18.3 ps on 8 occupancy clock gates; detailed route, routed repair and sign-off still to come)",-18.3,-65.3,,0,,
bench_15,c26aa13,"bench, mutants and coverage after the allocator mend (trickle step: 13/44/17 repeats before the mend, none after; 48,957 cycles; mutants slice 27 of 30 and 18 of 20 control, top 28 of 30 and 18 of 20; coverage slice 99.1%/99.0%, top 99.4%/99.4%)",,,,,,
bench_15m,cc789e7,"aging run walk post step in every queue of every lane (top control mutant 95 caught; mutants top 28 of 30 and 19 of 20 control; 50,783 cycles; 36.6 s of simulation in top_mut)",,,,,,
slice_route_11,54f8a95,"signed off (so_slice_6b: SIGNOFF PASS at 4b484e4; allocator mend and occupancy gate of c26aa13 at growth 1.115; die 204.23 x 136.89 um; 51.9%; global route -0.9 ps without overflow; detailed route 0 violations in 2 h 34 min at 8 threads; 4 hold and 10 setup Vt swaps on the routed extraction)",13.0,0.0,6.2,0,0,12067.7
top_gr_11,0ca00b8,"global route (mended slice of slice_route_11 at growth 1.115, clocked views, 4 threads; two repair rounds with long wires split half way along their route, M7 at full capacity, signal wires estimated on M2/M4 and M3/M5; 16 pins over the slew limit, none at a slice; port registers 12.1 ps early and 64.5 ps late on one leaf; first run at cb53986 with the old estimate: -24.8 ps, TNS -59.4 ps; no detailed route)",-32.0,-140.0,9.3,0,,
top_route_11,7d2e9a2,"routed to GDS on the hand-off views of slice_route_11 (die 867.02 x 346.95 um, 8 threads; global route -35.5 ps without overflow; detailed route 0 violations in 36 min; one routed pass, 70 splits, 1,272 new cells, 0 violations, then Vt swaps on its extraction; second routed pass diverged and is not run; so_top_9 every check but drc: setup +2.5 ps and hold +6.4 ps at FF in every mode, IR 1.15% VDD and 1.29% VSS; open: port skew 73.1 ps, slew 5 pins, clock slew 64.9 ps at TT)",2.5,0.0,6.4,0,0,4011.1
top_route_12,4eca839,"routed repair of top_route_11 (same layout to detailed route): targeted pass (3 early port leaves lifted, one clock pin buffered, 2 clock wires and one slice-pin wire split, 16 nets rerouted, 0 violations in 46 min), Vt swaps one corner a session, 88 hold buffers at slice pins (176 nets, 0 violations in 33 min), swaps again; so_top_10 every check but drc: setup +5.1 ps, hold -4.4 ps at FF (13 slice pins), port skew 60.2 ps, one slew 332.9 ps, IR 1.06% VDD and 1.29% VSS, clock slew met",5.1,0.0,-4.4,0,0,4018.8
