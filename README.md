# Thunersee-QM

Thunersee-QM is the packet-aging queue manager of one traffic-manager pipe in a data-center switch, built in ASAP7 for an 850 MHz core clock. Eight hardened slices each keep 128 queues of singly linked cells over 1,024 cells in four link banks, a head table and a tail table, take one enqueue and one dequeue per cycle, and drop packets whose head has aged past its class limit. The top holds the lane stations, an AHB-Lite register slave on a 400 MHz fabric clock, the timestamp, the drop counters and a memory BIST sequencer for all 48 SRAMs.

<img src="runs/top_route_7.png" alt="Routed qm_top, top_route_7" width="720">

The picture is the placement density of the routed top of `top_route_7`, with the eight slices in two rows of four and the lane stations, registers, counters and BIST sequencer in the strips around them.

## Targets and results

The design is not signed off. Bench figures come from the sign-off runs named in the table. Flow runs are recorded in `runs/`: `so_slice_4` is the full sign-off run of the routed slice of `slice_route_6`, rebuilt from an empty build folder with the 800 um lane budgets and its port buffers at the pins, `so_top_7` the sign-off run of the routed top of `top_route_7` with every check but drc, and `so_top_7_drc` its drc run. The top of `top_route_7` is the top of `top_route_6` after a second routed repair pass, and stands on the views of the earlier slice of `slice_route_4c` (`so_slice_3`); the top has not been rebuilt on `slice_route_6` yet. Timing figures rest on the SRAMs' typical-only views, so they are estimates. The top's sign-off times each slice from its Liberty view, and the project's flat timing times both levels together, with the slice-side wires stitched into each net that crosses a slice pin.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func mode, slice | 850 MHz at SS (0.63 V, 100 C), 5% OCV | setup passes in every mode at SS in sign-off, WNS +4.2 ps | so_slice_4 | 38203f5 |
| Core clock, func mode, top | 850 MHz at SS | not met: -1.1 ps in sign-off on 1 endpoint, a lane from the west column into u_slice_3 (-17.4 ps in so_top_6); -168.8 ps at SS in flat timing, on the slice scan inputs into u_slice_7 | so_top_7, flat timing | fde6102 |
| Hold, func mode | at SS and FF, 8 ps uncertainty | slice +6.2 ps in sign-off (`so_slice_4`); top met at SS (+11.7 ps), TT and FF (+9.3 ps) in sign-off; not met in flat timing: -7.3 ps at SS (u_slice_7 into a pointer output register) and -4.3 ps at FF (BIST results) | so_slice_3, so_top_7, flat timing | 250f20f, fde6102 |
| Shift and bist modes | 100 MHz shift and 850 MHz bist, at SS and FF | slice passes both; top: hold met in both modes at every corner; bist misses setup only on the lane endpoint above (-1.1 ps) | so_slice_4, so_top_7 | 38203f5, fde6102 |
| Port delays at the top pins | enq_ 470 ps, deq_ 590 ps, free_ 470 ps, ptr_ 530 ps, AHB-Lite 1.25 ns | in the top's constraints; met except the miss above; the port registers stand up to 98.5 ps from the mean clock arrival at SS against 58.8 ps (167 of 543) | so_top_7 | fde6102 |
| Dequeue request to cell pointer | at most 9 core cycles, every slice | 6 cycles on every lane, from the netlists and the bench | so_top_7, latency check | fde6102 |
| Enqueues and dequeues per slice | one of each per cycle | 1,000 and 1,000 per 1,000 cycles | so_slice_4 | 38203f5 |
| Age sweep at 80% dequeue load | every head at least once per 1,024 cycles | longest interval 658 cycles | so_slice_4 | 38203f5 |
| Setup slack on macro paths | at least 40 ps | 40.2 ps out of the head table on the rebuilt slice alone (40.3 ps on the slice of `so_slice_3`), 51.2 ps or more in every copy of that earlier slice in flat timing | so_slice_4, macro margin check, flat timing | 38203f5, fde6102 |
| Slice utilization | 52% | 52.6% in `slice_route_6` (52.52% in `slice_route_4c`), over the project check's window of 51.5% to 52.5%; an area recovery of 438 hold buffers (about 52.39%) did not route (slice_route_5) | slice_route_6, slice_route_5 | 38203f5, 19cf7d1 |
| Static IR drop per rail, 2.0 mW per SRAM | 3% (slice 1.0%, top 2.0%) | met: slice 0.69% on VDD and 0.73% on VSS; top 1.65% on VDD and 1.77% on VSS against its 2.0% (3.40% and 3.46% in so_top_ir, before the top's M8 and M9 mesh was thickened); 2.35% and 2.50% against 3% together | so_slice_4, so_top_7, IR split check (run on so_slice_3, whose slice figures were the same) | 38203f5, fde6102 |
| SLVT share per level | at most 32% of cells | slice 0.6%, top 0.5% | slice_route_6, top_route_7 | 250f20f, fde6102 |
| Memory BIST | all 48 macros in at most 20,000 core cycles, result per macro over AHB-Lite | 5,130 cycles, all 48 macros pass as read over AHB-Lite | so_top_7, bist check | fde6102 |
| Scan chains | 8 per slice and 4 at the top, each within 10% of its level's longest | slice 8 of 1,505 to 1,506 flops, shifted in simulation; top 4 of 958 with one lockup latch; the scan check shifted every chain of both levels through the routed netlists (68 chains at the top, the slices' included) | slice_route_4, top_route_7, scan check | 90156d1, fde6102 |
| Slice budgets | derived from the farthest placed position, held in every position | not met: flat timing on the slice of `so_slice_3`, built with 480 ps in and 400 ps out, finds margins down to -548.9 ps (setup, u_slice_4/ptr_queue[5]) and -59.1 ps (hold, u_slice_2/error_parity in shift). The constraints carry the plan's figures for the 800 um hop (640 ps in, 560 ps out on the lanes) since d691e8d; the slice built with them (`slice_route_6`) is not signed off yet | flat timing | fde6102, d691e8d |
| Flat timing | both levels with extracted parasitics, every mode and corner | run on the netlists of so_slice_3 and so_top_7 in func, shift and bist at SS and FF, with the slice-side wires stitched into the 1,200 boundary nets: fails with 71 misses, setup -168.8 ps at SS (slice scan inputs into u_slice_7), hold -7.3 ps at SS and -4.3 ps at FF, slice budget margins as above, macro paths 51.2 ps or more in every copy; the mean clock arrival at the slices' registers spreads over 96 ps at SS (866 to 962 ps). Before the stitching (fac3020) the check timed every boundary net on pin capacitances alone | flat timing | fde6102 |
| Size | about 24,000 cells and 6 SRAMs per slice, 14,000 cells at the top, 206,000 in all | not met, 76,982 cells per slice (`slice_route_6`) and 26,126 at the top (`top_route_7`) after routing, about 642,000 in all | slice_route_6, top_route_7 | 38203f5, fde6102 |
| Drop walks per slice | 4 to 16, 8 planned | 4 | design parameter | 56f8c42 |
| Outlines | top 5:2, channels at most 10 um, slice 3:2, never mirrored east to west | slice 197.424 x 132.300 um (26,119 um2), top 839.81 x 335.88 um (282,075 um2), channels 8 um, slices in R0 | slice_route_4c, top_route_7 | 250f20f, fde6102 |
| Routing layers | slices M1 to M6, top up to M7, M8 and M9 power | slice on M2 to M6 and top on M2 to M7, both with 0 router violations and a passing routing check | so_slice_4, so_top_7 | 38203f5, fde6102 |
| Sign-off | both levels in all three modes | not signed off; slice OPEN with 29 checks passing in `so_slice_4` and only faults open; top FAIL with 25 checks passing in `so_top_7` (among them LVS, routing, IR drop, power, equivalence, gate-level simulation, the bench, coverage, mutants and record), slack, electrical, levels and faults open, and clocks failing on the pending row of the clock slew that nothing failed under any more (now removed) beside its open port skew; the drc run `so_top_7_drc` never ended (330 of the 572 sampled windows were done when the session's machine and its build folder were lost), so drc of the top after the second routed repair pass is not known; `so_top_6_drc` passed on the layout before that pass | so_slice_4, so_top_7, so_top_6_drc | 38203f5, fde6102 |

## Status

The bench passes all twelve runs at both levels, coverage and mutants pass at both levels. Both levels are routed to GDS with hand-off views. The slice passes every check of its full sign-off run but faults, which stays open because the outline check it plants a fault in already fails. The top passes its function, layout and logic checks, its IR drop, and since `top_route_6` hold in every mode at every corner in sign-off. The RTL is frozen (see below). The following is open, and `signoff/pending` lists each miss with its figure:

- Top setup in func and bist modes: one lane from the lane stations in the west column into u_slice_3, across about 630 um with no stage between, misses by 1.1 ps in sign-off (`so_top_7`; 17.4 ps in `so_top_6` before the second routed repair pass).
- Flat timing fails. Until `top_route_7` the check read the two levels' extractions side by side, and OpenSTA times a net that crosses a slice pin on the top's network alone, which holds neither the driver nor the loads inside the slice, so every boundary net was timed on pin capacitances; the -106.7 ps of hold it found into the drop counters came from that, not from the slice's views as the README said before. With the slice-side wires stitched in (`scripts/stitch_spef.py`), the worst setup is -168.8 ps at SS on the slice scan inputs into u_slice_7: the top's BUFx3 input buffer drives 68.7 fF across the top and on inside the slice to its first hold buffer, a 1.2 ns slew that neither level's sign-off sees (the slice times that wire from the BUFx4 driving cell of its constraints, the top from the pin's lumped capacitance). Hold is -7.3 ps at SS and -4.3 ps at FF. The slice budgets of that slice's constraints (480 ps in, 400 ps out) do not hold where the slices stand. The slice of `slice_route_6` carries the plan's budgets for the 800 um hop (640 ps in, 560 ps out on the lanes), and its port buffers now stand at the pins, so the wire behind the scan input's miss is gone from the slice; flat timing has not been run on it, since the top has not been rebuilt on it.
- Port skew: the registers on the lane ports stand up to 98.5 ps from the mean clock arrival at SS against 58.8 ps. The register tree padding met it on placement estimates, but the west column's stations came out about 100 ps early once routed; the padding needs the same global-route measurement as the slice pins.
- 22 pins of the top are over the 320 ps slew limit at SS (up to 421.7 ps), 3 at TT and 2 at FF (35 up to 527 ps in `so_top_6`): the worst two are repeaters on a register-tree clock branch, which `repair_design` does not touch, and the rest are nets that `repair_design` reads as within the limit on its own wire estimate. The clock pin slew miss of `so_top_6` is mended.
- Slice utilization is 52.6% in `slice_route_6` (52.52% in `slice_route_4c`) against the check's window of 51.5% to 52.5%. Any detailed route of the routed slice in a new session, with or without changes, shows about 1,000 spacing violations on M1 and M2 in its first pass (`slice_route_5`), so the recovery has to route the slice again from its guides.
- The mutants check passes at the top with two survivors (a constant bit of the BIST sequencer's count reset, and bit 3 of the table clear address), which change no output that the specification defines: the count is loaded before it is read, and the inverted bit only changes the order in which the 128 words are cleared. Two further survivors of `so_top_7` (a slice's bist_done set at the BIST clear, and the walk threshold compare) are caught since ec4f17e by a BIST run whose fault shows only in the march's last reads and by single-cell streams into a link bank beside four drop walks (the mutants check of the top run alone on the bench of ec4f17e, 28 of 30 caught, and again on the shortened bench of 6386fd5 with the same two survivors). The glitch that makes the last-read fault lands in a window of about eight cycles of the run, so a change to the BIST run's timing can lose it.
- `runs/signoff.csv` holds the figures of `so_slice_4` for the slice and of `so_top_7` for the top.
- The twelve bench runs take 39.9 s of CPU together (`signoff run --only bench` on 6386fd5, on a loaded machine), just under the 40 s they must stay under (60.7 s on ec4f17e). A slower CI machine may take longer. The BIST run (12.0 s, three marches) is the longest.
- A release run from an empty build folder is under way on this machine, whose build folder was lost. The slice has been rebuilt with the new lane budgets and with its port buffers at the pins (`slice_route_6`, signed off as far as it goes in `so_slice_4`); the top's rebuild on it (`top_route_8`) passed global routing with setup WNS -27.6 ps and hold +0.2 ps at FF after the stage's repair (-30.0 ps in `top_route_6`), and its detailed route was still running when this was written, so the top's figures above are those of `top_route_7` on the slice of `slice_route_4c`. The top's second routed repair pass now also upsizes the drivers of the slew misses that the extraction shows; that step has not yet run on a routed top.

## RTL freeze

The RTL of both levels is frozen from commit 1fd70ad. The slice's RTL has not changed since 4541bc6 and the top's since b97a09a. A later RTL change needs a reason from a report, a review or a failing test. The outlines for the limits, at 52% slice utilization, are 197.424 x 132.300 um (26,119 um2) for the slice and 839.81 x 335.88 um (282,075 um2) for the top.

## Documents

The documents are reStructuredText in `doc/`: the Thunersee-QM plan (the main chapter of the specification, with the floorplan, clocking and budgets), the Thunersee-QM interface (ports, registers and the outcome of every race), the Thunersee-QM design review, the Thunersee-QM integration notes, and Thunersee-QM slice, Thunersee-QM top and Thunersee-QM protocol models, which describe the units and the model checks. `runs/` keeps the table of runs and a record of each run that decided something.

## Building and testing

Run the CI checks from the root of the checkout:

```
bash .ci/run
```

The other targets run outside CI:

```
make model      # Murphi models of the link protocol
make signoff    # every level from a clean checkout to GDS, then sign-off
make handoff    # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
```

`make signoff` takes hours. Build outputs go to `build/`, which is never committed.

## Tools

The project needs the `signoff` command, which judges each level against its configuration in `signoff/`, and the following tools. The ASAP7 kit is read from the OpenROAD flow scripts' platform folder, `$FLOW_HOME/platforms/asap7`.

| Tool | Used for | Version in use |
|---|---|---|
| signoff | sign-off checks | 1.6d |
| OpenROAD | floorplan, placement, clock tree, routing, timing | 26Q2 |
| Yosys, with read_slang built in | synthesis | 0.69 |
| Verilator | lint and simulation | 5.046 |
| Icarus Verilog | four-state simulation | 13.0 |
| KLayout | GDS | 0.30.8 |
| rumur (Debian package) | `make model` | 2025.02.02 |
