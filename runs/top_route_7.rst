qm_top with a second routed repair pass, and flat timing with stitched boundary nets
====================================================================================

The final report of ``top_route_6`` and its sign-off run ``so_top_6``
agreed on every figure: setup -17.4 ps on one lane endpoint into
``u_slice_3``, 35 pins over the 320 ps slew limit at SS, and
``column_bist_address[31]_reg/CLK`` at 90.5 ps of clock slew at TT. The
routed repair stage had timed its buffer repair on the extraction of the
routed database, before its own 969 hold buffers and detailed route, so it
never saw what they left.

Changes (commit ``fde6102``)
----------------------------

- ``flow/qm_top/eco_route.tcl`` runs twice in the routed repair stage.
  The second pass (``ECO_PASS=2``) times on a new extraction of the first
  pass's database (``flow/extract.tcl`` with ``EXTRACT_STAGE=6_eco``),
  puts a buffer on each register clock pin over 60 ps of slew, runs
  ``repair_design``, setup repair to a 5 ps margin and hold repair to
  10 ps, and routes the changes incrementally.
- ``scripts/stitch_spef.py`` (new) and the flat timing check: see below.

This run restarted from the routed repair stage's database of
``top_route_6`` (``6_eco.odb``, first pass) on the views of
``slice_route_4c``, at 8 threads. A first attempt of the second pass ran
without ``SLICE_VIEWS=views`` and so timed the slices on their clock tree
stage's views (setup -46.5 ps on paths out of ``u_slice_7``); it was
stopped before routing and run again.

Second routed repair pass
-------------------------

.. code-block:: text

   qm_top eco_route: pass 2 before repair: setup WNS -17.4 ps, hold WNS 7.2 ps
   qm_top eco_route: buffered 1 register clock pins over 60.0 ps: {column_bist_address[31]_reg/CLK} 92.8
   [INFO RSZ-0034] Found 29 slew violations.
   [INFO RSZ-0038] Inserted 13 buffers in 29 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0046] Found 21 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   qm_top eco_route: pass 2 after repair: setup WNS 5.0 ps, hold WNS 10.0 ps
   qm_top eco_route: 41 new instances, 26083 locked
   qm_top eco_route: detailed route done with 0 violations

The incremental detailed route took 30 minutes. The final stage read:

.. code-block:: text

   cells 26126, cell area 3705.0 um2, utilization 76.2%, SLVT 0.5%
   setup_wns_ps -1.1    setup_tns_ps -1.1
   hold_wns_SS_ps 11.7  hold_wns_FF_ps 9.3
   u_slice_3/enq_cell[8] (qm_slice)     1846.12 1847.19   -1.06 (VIOLATED)
   wire9765/A                            320.00  421.73 -101.73 (VIOLATED)
   _18757_/Y                             320.00  363.29  -43.29 (VIOLATED)

Of the 22 slew misses left at SS, the worst two (``wire9765/A``,
``wire9772/A``) are repeaters on a register-tree clock branch
(``clknet_5_3_0_core_clk_regs``), which ``repair_design`` does not touch;
the others, such as ``_18757_/Y`` (an INVx2 on a lane 6 wire), have the
same slew as before the pass, so ``repair_design`` did not find them on its
own wire estimate.

Sign-off ``so_top_7``
---------------------

All checks but drc (which runs as ``so_top_7_drc``):

.. code-block:: text

   OPEN  slack        55 of 57 items passed
           fail setup/func/SS: -0.001062 ns (at least 0), gen_lane[3].u_station.slice_enq_cell[8]_reg/QN to u_slice_3/enq_cell[8]; 1 of 8394 endpoints miss
   FAIL  clocks       20 of 25 items passed
           fail pending/slew/*: nothing fails under the pending row qm_top:clocks:slew/*: remove the row
           fail port_skew/func/SS/core_clk: 0.098538 ns (at most 0.0588), gen_lane[1].u_station.slice_enq_cell[5]_reg/CLK at 0.8347, mean 0.9333; 167 of 543 port registers over
   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 22 pins over; worst wire9765/A 0.4217 ns (at most 0.32), _18757_/Y 0.3633 ns (at most 0.32)
           fail slew/func/TT: 3 pins over; worst wire9765/A 0.4151 ns (at most 0.32), wire9772/A 0.3385 ns (at most 0.32)
   OPEN  levels       0 of 1 items passed
   OPEN  faults       2 of 3 items passed
   SIGNOFF FAIL qm_top (not signed off): 25 passed; failed: clocks; open: slack, electrical, levels, faults; not applicable: frozen, antenna, rebuilt; not run: drc

Hold is met in every mode and corner. The clocks row failed only on the
pending row of the clock slew, which this run mended; the row is removed.
Port skew is unchanged (the second pass does not move the port registers'
clocks).

Flat timing: the boundary nets
------------------------------

Flat timing on ``so_top_6`` had found hold -106.7 ps at SS from
``u_slice_0/drop_class[1]_reg`` into the drop counters, while sign-off
with the slice's timing views found that path met. The flat path showed
``u_slice_0/output240/Y`` driving 0.4 fF with no wire delay to
``place7788/A``, where the top's extraction gives the same net 24.6 fF and
46.7 ps of wire (a session with the views: 39.7 ps of slack). OpenSTA
times a net that crosses the slice boundary on the parasitic network of
its highest net, the top's, and the top's extraction holds neither the
driver nor the loads inside the slice, so every boundary net was timed on
pin capacitances alone. The diagnosis in ``top_route_6`` and the README
that the views' single clock-to-output arc caused the gap was wrong.

``scripts/stitch_spef.py`` now writes a copy of the top's parasitics in
which each of the 1,200 slice pins on a top net carries the slice-side
network of its port, and ``scripts/flat_timing.tcl`` reads it after the
slices'. The same func SS session on ``so_top_6``'s files:

.. code-block:: text

   before   hold -106.7 ps  u_drop_counters.gen_bank[0].u_bank.event_class[1]_reg/D
   stitched hold   -7.6 ps  ptr_cell[76]_reg/D (from u_slice_7/ptr_cell[6]_reg)
            hold   22.1 ps  u_drop_counters.gen_bank[0].u_bank.event_class[1]_reg/D
            setup -168.8 ps u_slice_7/...g_slot[5].address_entry[6]_reg/SI, from slice_scan_in[57]

The new setup miss is a real wire that neither level's sign-off sees: the
top's ``input383`` (BUFx3) drives 68.7 fF across the top and on inside
``u_slice_7`` to the slice's first hold buffer, with a 1.2 ns slew and
407 ps of wire delay. The slice times that wire from the driving cell of its constraints (a
BUFx4 at the pin), and the top sees only the pin's lumped capacitance.

Project checks on ``so_top_7``
------------------------------

Run with ``make -f flow/checks.mk`` on the sign-off files of ``so_slice_3``
and ``so_top_7``, flat timing with three sessions at a time. A second flat
timing run started by ``check-all`` beside the first was stopped when the
two together filled the memory; the figures are those of the first run.

.. code-block:: text

   PASS scan qm_slice 8 chains of 1505 to 1506 flops, qm_top 68 chains of 958 to 958 flops, every chain shifts; chain lists in build/own/scan
   PASS xprop no unknown control output on rtl (900 cycles)
   FAIL flat_timing 71 misses, first: func SS setup -168.8 ps at u_slice_7/u_link_arbiter.g_bank[3].u_buffer.g_slot[5].address_entry[6]_reg/SI (func, shift, bist at SS and FF: setup -168.8 ps, hold -7.3 ps, least budget margin -548.9 ps)
   PASS latency 6 cycles on every lane (at most 9), bench 6
   PASS macro_margin 40.3 ps out of u_head_table.u_macro to u_link_arbiter.deq_bypass_q[108]_reg/D (at least 40.0 ps, extracted parasitics)
   PASS slvt qm_slice 0.5%, qm_top 0.5% (at most 32.0%)
   FAIL outline qm_slice utilization 52.5% is not 52%
   PASS bist 5130 cycles, 48 of 48 macros pass
   PASS ir_split VDD 0.69% + 1.65% = 2.35%, VSS 0.73% + 1.77% = 2.50%

Flat timing details: hold -7.3 ps at SS into ``ptr_cell[76]_reg`` and
-4.3 ps at FF into ``bist_fail[6]_reg``; slice budget margins down to
-548.9 ps (setup, ``u_slice_4/ptr_queue[5]``), -59.1 ps (hold at SS in
shift, ``u_slice_2/error_parity``) and -21.2 ps (hold at FF,
``u_slice_1/bist_fail[3]``); macro paths 51.2 ps or more in every slice
copy; mean register clock arrival of the slices at SS 901.5, 941.7, 866.0,
893.1, 877.9, 962.3, 962.0 and 923.3 ps.

Slice utilization
-----------------

A trim of the slice's hold buffers was tried in a scratch folder and not
adopted. Timed on the routed slice's parasitics, only 80 of its 6,951 hold
buffers (BUFx2, 0.0729 um2 each) lie on no path from or to a port and would
leave the flow's 10 ps hold margin at both corners once their own delay
(13.4 ps at FF in the median) came off. A first attempt, with a fixed
allowance of 30 ps at SS and 18 ps at FF for each buffer, found 43 and
removed 37 (2.7 um2, 52.513%); it was stopped before its detailed route. All 80 together would be 5.8 um2 if
none took another's margin, against the 5.1 um2 that 52.5% needs and the
31 um2 of 52.4%: too thin a gain for a detailed route of the routed slice
and its new sign-off, so the slice stays at 52.52%.

.. image:: top_route_7.png
   :width: 720
