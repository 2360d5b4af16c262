qm_top on the signed-off slice of slice_route_11
================================================

The top was laid out on the hand-off views of ``slice_route_11`` (the
slice of RTL commit c26aa13, signed off in ``so_slice_6b``) in the main
checkout's build folder at 8 threads: ``make THREADS=8 early-slice && make
THREADS=8 SLICE_VIEWS=views global-route-top`` at commit 8715e98 (the
floorplan ran then), ``make THREADS=8 SLICE_VIEWS=views route-top`` at
e012c7e, and the routed repair stage at 978a9f2 to 1b91144 (below). The
floorplan, placement, clock tree, global route and detailed route stages
are those of commit e012c7e; no input of theirs changed afterwards. The die
is 867.02 x 346.95 um.

Stages
------

.. code-block:: text

   qm_top floorplan: slice 204.23 x 136.89 um, core 864.86 x 344.79 um, strips west 12.0 east 12.0 north 30.0 south 32.9 um
   qm_top place: cells 21024, flops 3835, utilization 76.2%, SLVT 0.0%, WNS -2.2 ps, TNS -2.2 ps
   qm_top cts: cells 25082, flops 3835, utilization 76.4%, SLVT 0.3%, WNS -133.4 ps, TNS -1242.7 ps
   qm_top clock_trim: port register leaves: 39 of 50 trimmed towards 1088.5 ps with 102 delay buffers
   qm_top global_route: global route done: setup WNS -45.0 ps
   qm_top global_route: round 1: route's parasitics read back: setup WNS -43.5 ps, hold WNS -71.1 ps, 495 pins over their slew limit
   qm_top global_route: round 2: route's parasitics read back: setup WNS -29.2 ps, hold WNS 4.0 ps, 23 pins over their slew limit
   qm_top global_route: round 2: routed again: setup WNS -35.5 ps
   qm_top global_route: port registers: 536 from 995.2 to 1089.3 ps, mean 1067.8 ps, so 72.6 ps early and 21.6 ps late at most
   qm_top global_route: cells 27441, flops 3835, utilization 76.5%, SLVT 0.4%, WNS -35.5 ps, TNS -100.3 ps
   qm_top route: detailed route done with 0 violations

The global route had no overflow (634.6 mm; M2 24.2%, M3 11.8%, M4 13.8%,
M5 4.2%, M6 3.6%, M7 1.6% of capacity), and the detailed route took 36
minutes with 0 violations (peak 17.5 GB). The clock tree stage's figure
again comes after the legalization of its hold buffers, which the global
route stage repairs.

Routed repair
-------------

On the routed extraction setup read -96.8 ps (TNS -146.3 ps) and hold
-66.0 ps. The Vt swaps (``flow/eco.tcl``) made 466 hold, 11 setup and 92
slew swaps and left 76 pins over their slew limit.

The first routed pass, as committed at e012c7e, never got past its own
route on this top or on the trial route of ``top_gr_11``. Three faults of
``flow/qm_top/eco_route.tcl`` were found and mended in this run:

- With an incremental global route open, the resizer timed a net that a
  long-wire split had just made on router segments that did not exist, and
  the pass stopped with GRT-0703 (trial route). The repair now runs with no
  incremental route open, timing changed nets on the placement estimate
  (commit 978a9f2).
- An incremental global route opened after the repair, in the pass's own
  session, routed none of the changed nets: on the trial route the 125 split
  nets came out with no guide, and a changed net that kept its old guides
  was routed across ``u_slice_0`` on M6, where four shorts stayed through
  eight iterations of the detailed route (stopped by hand). The first pass
  of this run was started that way too and stopped by hand in its detailed
  route. The pass now drops the wires of every changed net and runs a full
  global route, which routes only the nets without wires (1,791 in the
  first pass) and leaves the routed ones as they are, and it stops if a net
  of two or more pins has no guide (commit 64b5c06).
- In the second pass the port leaf trim and the clock pin buffers, which
  the database alone puts in, left the estimator in a state that refused
  the splits and stopped ``repair_design`` with EST-0104. The pass now
  reads the extraction again over a placement estimate after those edits
  (commit 1b91144).

.. code-block:: text

   qm_top eco_route: pass 1 before repair: setup WNS 10.1 ps, hold WNS -222.4 ps
   qm_top eco_route: 70 long wires split, 70 half way along their route, the worst: place7828/A (451.6 ps, 143.1 um), ...
   qm_top eco_route: pass 1 after repair: setup WNS 7.2 ps, hold WNS 10.0 ps
   qm_top eco_route: 1272 new instances, 27441 locked
   qm_top eco_route: repair done, 1791 changed nets lost their wires, design routed globally again
   qm_top eco_route: detailed route done with 0 violations
   qm_top eco_route: pass 2 before repair: setup WNS 2.5 ps, hold WNS -10.5 ps
   qm_top eco_route: port registers: 536 from 972.7 to 1102.8 ps, mean 1060.7 ps, goal 1101.9 ps
   qm_top eco_route: port register leaves: 33 of 50 trimmed towards 1101.9 ps with 40 delay buffers
   qm_top eco_route: buffered 1 register clock pins over 60.0 ps: {column_cfg_data[61]_reg/CLK} 72.3
   qm_top eco_route: after the clock edits: setup WNS 19.9 ps, hold WNS -11.1 ps
   qm_top eco_route: 2 pins over their slew limit after the splits and the upsizing
   qm_top eco_route: pass 2 after repair: setup WNS 19.9 ps, hold WNS 10.0 ps
   qm_top eco_route: repair done, 407 changed nets lost their wires, design routed globally again

The pass's hold figure before repair is that of the shift-mode hold view of
the crossings that the pass times (see the script), not the functional one.
The first pass's own figures held on the next extraction within 5 ps of
setup (+2.5 ps against +7.2 ps) and 20.5 ps of hold (-10.5 ps against
+10.0 ps), with 10 pins over the slew limit; in ``top_route_10`` the same
comparison was -93.1 ps against the pass's own figure.

The Makefile's routed repair stage then ran the second pass, its
extraction and the last Vt swaps (``ECO_PASS=2``, at 1b91144, 8 threads;
its detailed route ended with 0 violations). Its own figures did not hold:
on the next extraction setup read -90.7 ps (TNS -1,040 ps, worst into
``u_drop_counters.gen_bank[6].u_bank.read_select[0]_reg/SI`` and the lane 5
dequeue station registers) and hold -47.6 ps at FF, and after 559 hold and
297 setup swaps the flow's view read +25.9 ps setup and -26.7 ps hold at SS
(-19.6 ps at FF). The same swaps on the first pass's own extraction, in a
scratch folder at 4 threads, made 13 hold and 7 slew swaps and left +2.5 ps
setup and +2.3 ps hold at SS (+2.5 ps at FF) with 5 pins over the slew limit.
That database is the release, and the Makefile now runs one routed pass and
the swaps on its extraction (commit 7d2e9a2), which is the sequence that
made it. The second pass stays in the script and is not run; the paths of
its extraction were not read further.

.. code-block:: text

   qm_top final: cells 28713, flops 3835, utilization 76.5%, SLVT 0.5%, WNS 2.5 ps, TNS 0.0 ps
   qm_top final: wrote build/qm_top/final.gds

The hand-off views were written with ``make THREADS=4 SLICE_VIEWS=views
views-top``.

.. image:: top_route_11.png
   :width: 640

Sign-off ``so_top_9``
---------------------

``signoff run signoff/qm_top.toml -j 6`` with every check but drc
(``--only``), with ``build/signoff/qm_slice`` pointing at ``so_slice_6b``;
drc was started on its own in ``so_top_9_drc`` (``-j 3``), and stopped
by hand after 133 of its 609 windows, about 50 minutes in, since it would
not have ended before the session; drc of this top is not known.

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 722 s
         fail slew/func/SS: 5 pins over; worst wire11890/A 0.417 ns (at most 0.32), wire11891/A 0.3677 ns (at most 0.32)
   PASS  slack        57 of 57 items passed, 725 s
   PASS  lvs          7 of 7 items passed, 1099 s
   FAIL  clocks       19 of 24 items passed, 1352 s
         fail slew/func/TT: 64.877 ps (at most 60), column_cfg_data[61]_reg/CLK; 1 of 3835 pins over
         fail port_skew/func/SS/core_clk: 0.073147 ns (at most 0.0588), gen_lane[1].u_station.slice_enq_sop_reg/CLK at 0.9177, mean 0.9908; 12 of 543 port registers over
   PASS  routing      6 of 6 items passed, 1518 s
   FAIL  ir           2 of 3 items passed, 1660 s
         fail pending/drop/VSS: nothing fails under the pending row qm_top:ir:drop/VSS: remove the row
   PASS  mutants      2 of 2 items passed, 1972 s
   FAIL  levels       1 of 2 items passed, 0 s
         fail pending/qm_slice: nothing fails under the pending row qm_top:levels:qm_slice: remove the row

24 checks passed (lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
lvs, corners, parasitics, slack, sdc, constrained, exceptions, goals);
antenna, frozen and rebuilt do not apply. The worst slacks read off its
reports:

=============== ============ ============ ============
Mode            Corner       Setup        Hold
=============== ============ ============ ============
func and bist   SS           +2.5 ps      +10.7 ps
func and bist   TT           +140.3 ps    +14.3 ps
func and bist   FF           +218.5 ps    +6.4 ps
shift           SS           +4,375.9 ps  +10.7 ps
shift           TT           +4,551.8 ps  +14.3 ps
shift           FF           +4,640.8 ps  +6.4 ps
=============== ============ ============ ============

The IR drop of the top is 1.15% on VDD and 1.29% on VSS (8.08 and 9.06 mV)
against its 2.0%, with the M7 pairs beside each slice column's west edge
that the floorplan has added since ``top_route_8``; the VSS miss of
``so_top_8b`` (2.51%) is gone. The top's own cells draw 13.3 mW. The
pending rows of the VSS drop and of the slice level were taken out after
the run, and the port skew and slew rows now give this run's figures; the
clock slew at ``column_cfg_data[61]_reg/CLK`` has a row of its own. The faults
check ran the project's checks on a clean copy: latency passes (6 cycles
on every lane) and four-state simulation passes, and flat timing in the
func mode fails, so the far_slice_wires fault stays open. record failed on
the earlier top's figures, and ``runs/signoff.csv`` now holds this run's.

.. code-block:: text

   SIGNOFF FAIL qm_top (not signed off): 24 passed; failed: ir, clocks, levels, record; open: electrical, faults; not applicable: frozen, antenna, rebuilt; not run: drc
   flat_timing: func SS setup: worst slack -17.7 ps at u_slice_7/u_enqueue.input_descriptor[5]_reg/D
   flat_timing: func SS hold: worst slack 5.9 ps at u_slice_1/u_store.g_entry[55].next_entry[3]_reg/SI
   flat_timing: func FF hold: worst slack -2.5 ps at u_drop_counters.gen_bank[5].u_bank.event_class[0]_reg/D
   flat_timing: func SS slice setup budgets: least margin -382.5 ps at u_slice_4/ptr_error
   flat_timing: func SS slice hold budgets: least margin -79.9 ps at u_slice_7/ptr_sop
   flat_timing: macro paths in every slice copy: worst 51.8 ps at u_slice_0/u_head_table.u_macro
   FAIL flat_timing 24 misses, first: func SS setup -17.7 ps at u_slice_7/u_enqueue.input_descriptor[5]_reg/D

In that flat run the mean register clock arrival of ``u_slice_1`` is
1,075.3 ps at SS against 956.6 to 1,013.6 ps for the other slices, and
618.3 ps at FF, within the others' spread; the cause was not read. The IR
split check passes: 0.70% + 1.15% = 1.85% on VDD and 0.73% + 1.29% =
2.02% on VSS against 3%.

What is open
------------

- Port skew 73.1 ps against 58.8 ps, 5 pins over the slew limit at SS and
  one register clock pin at 64.9 ps at TT: each was left to the second
  routed pass, which is not run. A pass that trims the port leaves and
  buffers clock pins without disturbing the rest of the routed timing is
  still to be found.
- Flat timing fails in the func mode (24 misses); the shift and bist modes
  were not timed flat on this release.
- The top's scan chains were not shifted through this release's netlists.
