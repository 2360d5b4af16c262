qm_top: routed repair of top_route_11 for its clock and slew misses
===================================================================

``top_route_12`` is the database of ``top_route_11`` (floorplan to
detailed route unchanged, on the hand-off views of ``slice_route_11``)
taken through a longer routed repair stage: after the first routed pass
and its Vt swaps, which made the release of ``top_route_11``, a targeted
routed pass, Vt swaps timed one corner a session, and hold buffers at the
slice pins with a second route. The passes ran in the main checkout's
build folder and in scratch folders at 8 threads (Vt swap sessions at 6),
with the scripts of commit 4eca839; the targeted pass ran with its
snapshot and route written inline and with the clock splits always on,
before they moved unchanged into ``flow/qm_top/reroute.tcl`` and the splits
went behind ``ECO_SPLIT_CLOCK=1`` (a run of the moved script to the edits,
in a scratch folder, printed the same edits and cell counts).

Targeted routed pass
--------------------

``flow/qm_top/eco_touch.tcl`` (``ECO_SPLIT_CLOCK=1``) measured on the
extraction of the release of ``top_route_11`` and made only the edits that
``so_top_9`` had shown to be needed:

.. code-block:: text

   qm_top eco_touch: before the edits: setup WNS 2.5 ps, hold WNS 2.3 ps
   qm_top eco_touch: port registers: 536 from 972.7 to 1102.8 ps, mean 1060.7 ps
   qm_top eco_touch: leaf clknet_leaf_26_core_clk_regs: 12 port registers from 65.6 ps before the mean, setup room 43.7 ps, hold room 18.1 ps, 1 delay buffers
   qm_top eco_touch: leaf clknet_leaf_10_core_clk_regs: 12 port registers from 66.6 ps before the mean, setup room 46.9 ps, hold room 10.8 ps, 1 delay buffers
   qm_top eco_touch: leaf clknet_leaf_9_core_clk_regs: 12 port registers from 88.0 ps before the mean, setup room 33.0 ps, hold room 14.6 ps, 1 delay buffers
   qm_top eco_touch: clock pin column_cfg_data[61]_reg/CLK at 72.3 ps gets a buffer of its own
   qm_top eco_touch: _21511_/A1 at 321.6 ps: place10404 from BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL
   qm_top eco_touch: wire11890/A at 417.0 ps, 149.1 um from its driver (route 313.0 um): slew_split_0 at 643.8 251.1
   qm_top eco_touch: wire11891/A at 367.7 ps, 146.8 um from its driver (route 311.5 um): slew_split_1 at 643.8 249.4
   qm_top eco_touch: split_wire15282/A at 321.3 ps, 146.7 um from its driver (route 146.7 um): slew_split_2 at 634.7 172.9
   qm_top eco_touch: edits done, 16 changed nets lost their wires, design routed globally again
   qm_top eco_touch: detailed route done with 0 violations

The detailed route took 46 minutes (539 violations after the first
iteration, 0 at the end). The two clock wires that were split are
parallel branches of 66 fF each, routed 313 um for 149 um between their
pins and coupled to each other by 16.9 fF; their far ends came down from
417.0 and 367.7 ps to 133.6 ps of slew at SS.

Sign-off of this database alone (``so_touch_split``, ``--only
slack,clocks,electrical``, before any swap) found no clock miss (port skew
57.1 ps at SS, 52.5 ps at TT, 53.9 ps at FF against 58.8 ps; no register
clock pin over 60 ps) and no slew miss, and setup -17.7 ps at SS
(``u_slice_7/free_cell[2]`` to ``free_cell[72]_reg/D``), hold -1.3 ps at SS
and -6.5 ps at FF (36 endpoints).

The stage's Vt swaps of ``flow/eco.tcl``, timing SS and FF in one session,
read -74.2 ps of setup and -42.7 ps of hold on the same extraction, all on
port paths: with both corners loaded, the port budgets count from one
reference register for both corners, and the clock split had made
``drop_count[10]_reg`` that register (1,126.7 ps at SS, against 1,028.1 ps
for the reference before). Its 289 hold and 300 setup swaps included clock
tree cells and moved a lane register's clock 77 ps later at SS; the flow's
final report then read +0.9 ps of setup and -20.5 ps of hold at SS. Those
swaps were undone by putting back each cell's master, and the stage now
ends with ``flow/qm_top/eco_corner.tcl`` instead: one corner a session, as
sign-off times, and no clock tree cell (903 of them).

.. code-block:: text

   qm_top eco_corner: SS at SS: setup WNS -17.7 ps, hold WNS -13.9 ps, 0 pins over their slew limit
   qm_top eco_corner: SS: 7 setup and 3 hold swaps
   qm_top eco_corner: FF at FF: setup WNS 161.4 ps, hold WNS -33.2 ps, 0 pins over their slew limit
   qm_top eco_corner: FF: 0 setup and 94 hold swaps

The SS session's setup figure equals sign-off's; its hold figure and the
FF session's are on port paths, where the flow's constraints (which leave
the mode pins free) choose another reference register than sign-off, and
read 12 to 48 ps worse or better than sign-off. Sign-off then
(``so_split2``, ``--only slack,electrical``) read setup +6.3 ps and hold
-1.3 ps at SS, -0.2 ps at TT and -6.0 ps at FF (18 slice input pins, whose
every cell was already RVT).

Hold buffers at the slice pins
------------------------------

``flow/qm_top/eco_hold.tcl`` listed the slice input pins under 3 ps of
hold at FF (24) and at SS, added every slice scan input (their port budgets
are the ones the flow cannot judge; setup slack over 390 ps at SS), and
put one RVT BUFx2 in front of each of the 88 pins, just outside the slice.
The detailed route of the 176 changed nets took 33 minutes and ended with
0 violations (2,543 after the first iteration). On a new extraction the Vt
swaps one corner a session made no swap at SS (setup +6.9 ps, hold +7.4 ps
in the flow's SS view, one pin over the slew limit) and 48 hold swaps at
FF.

.. code-block:: text

   qm_top final: cells 28808, flops 3835, utilization 76.5%, SLVT 0.5%, WNS -79.5 ps, TNS -1081.2 ps

The final stage's figure is that of the flow's two-corner session and its
port reference, not sign-off's (see above). The hand-off views were written
with ``make THREADS=8 SLICE_VIEWS=views views-top``.

.. image:: top_route_12.png
   :width: 640

Quick sign-off ``so_hold_check``
--------------------------------

``--only slack,clocks,electrical`` on the final database:

.. code-block:: text

   FAIL  slack        54 of 57 items passed, 138 s
         fail hold/func/FF: -0.004417 ns (at least 0), column_timestamp[12]_reg/QN to u_slice_4/timestamp[12]; 13 of 8391 endpoints miss, by 0.02862 ns in all
   FAIL  clocks       18 of 25 items passed, 325 s
         fail port_skew/func/SS/core_clk: 0.060152 ns (at most 0.0588), ptr_queue[44]_reg/CLK at 1.046, mean 0.9862; 31 of 543 port registers over
         fail port_skew/func/TT/core_clk: 0.059941 ns (at most 0.0588), ptr_queue[44]_reg/CLK at 0.8034, mean 0.7434; 9 of 543 port registers over
         fail port_skew/func/FF/core_clk: 0.061042 ns (at most 0.0588), ptr_queue[44]_reg/CLK at 0.665, mean 0.604; 9 of 543 port registers over
   OPEN  electrical   16 of 19 items passed, 138 s
         fail slew/func/SS: 1 pins over; worst u_slice_1/enq_cell[9] 0.3329 ns (at most 0.32)
   figures: period_ns=1.176 setup_slack_ns=0.005073 hold_slack_ns=-0.004417

Against ``so_top_9`` the clock slew miss and the slew of the clock wires
are gone, and the port skew came from 73.1 ps (early side) to 60.2 ps
(late side). Three new misses came with the hold pass: 13 slice input pins
short of hold at FF, 12 of them on ``u_slice_4`` (down to -4.4 ps), which
the flow's FF view had put 3.5 ps or more above the limit before the pass
and which got no buffer; the late port leaves moved 6 to 7 ps later against the mean at TT
and FF; and one slice input (``u_slice_1/enq_cell[9]``, 332.9 ps at SS, within
the limit in ``so_split2``) behind an RVT INVx1. The causes of the three
shifts were not read.

Sign-off ``so_top_10``
----------------------

Two full runs (``signoff run signoff/qm_top.toml -j 8 --record``) were
stopped by the machine for memory: the first beside the project's flat
timing check (two sessions of about 18 GB each) and a scratch trial, the
second alone, after it had used all of the machine's 47 GB while drc cut
its 609 windows. The run that stands, ``so_top_10``, ran every check but
drc (``--only``) at 5 jobs, with ``--record``, and ``build/signoff/qm_slice``
pointing at ``so_slice_6b``; it peaked at about 45 GB.

.. code-block:: text

   OPEN  electrical   16 of 19 items passed, 675 s
   OPEN  slack        54 of 57 items passed, 677 s
         fail hold/func/FF: -0.004417 ns (at least 0), column_timestamp[12]_reg/QN to u_slice_4/timestamp[12]; 13 of 8391 endpoints miss, by 0.02862 ns in all
   PASS  lvs          7 of 7 items passed, 1044 s
   OPEN  clocks       18 of 24 items passed, 1348 s
   PASS  routing      6 of 6 items passed, 1900 s
   PASS  ir           2 of 2 items passed, 1982 s
   OPEN  faults       2 of 3 items passed, 2007 s
         error far_slice_wires: the command fails without the fault: make: *** [flow/checks.mk:32: check-flat-timing] Error 1
   PASS  mutants      2 of 2 items passed, 2331 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=4018.8 wire_length_um=5.9023e+05 power_mw=379.76 period_ns=1.176 setup_slack_ns=0.005073 hold_slack_ns=-0.004417 ...
   SIGNOFF PARTIAL qm_top (not signed off): 25 passed; open: slack, clocks, electrical, faults; not applicable: frozen, antenna, rebuilt, record; not run: drc

Its slack, clocks and electrical items are those of ``so_hold_check``
(same database). The worst slacks read off its report:

=============== ============ ============ ============
Mode            Corner       Setup        Hold
=============== ============ ============ ============
func and bist   SS           +5.1 ps      +7.4 ps
func and bist   TT           +135.7 ps    +9.2 ps
func and bist   FF           +211.3 ps    -4.4 ps
shift           SS           +4,377.2 ps  +7.4 ps
shift           TT           +4,551.4 ps  +9.2 ps
shift           FF           +4,639.7 ps  -4.4 ps
=============== ============ ============ ============

The IR drop of the top is 1.06% on VDD and 1.29% on VSS (7.44 and
9.05 mV) against its 2.0%; the IR split check passes (0.70% + 1.06% =
1.76% on VDD, 0.73% + 1.29% = 2.02% on VSS, against 3%), as do the SLVT
check (top 0.5%) and the outline check (aspect 2.499). The faults check ran
the project's checks on a clean copy: latency passes (6 cycles on every
lane), four-state simulation passes, and flat timing in the func mode
fails, so far_slice_wires stays open:

.. code-block:: text

   flat_timing: func SS setup: worst slack -24.8 ps at u_slice_7/u_enqueue.input_descriptor[5]_reg/D
   flat_timing: func SS hold: worst slack 4.2 ps at u_slice_5/u_config.data_q[0]_reg/D
   flat_timing: func FF hold: worst slack -7.8 ps at u_slice_5/u_config.data_q[0]_reg/D
   flat_timing: func SS u_slice_1: mean register clock arrival 1091.8 ps
   flat_timing: func FF slice hold budgets: least margin -27.7 ps at u_slice_7/ptr_cell[6]
   flat_timing: func SS slice hold budgets: least margin -69.5 ps at u_slice_7/ptr_sop
   flat_timing: func SS slice setup budgets: least margin -410.7 ps at u_slice_4/ptr_error
   flat_timing: macro paths in every slice copy: worst 51.8 ps at u_slice_0/u_head_table.u_macro
   FAIL flat_timing 24 misses, first: func SS setup -24.8 ps at u_slice_7/u_enqueue.input_descriptor[5]_reg/D

The project's scan check (``make -f flow/checks.mk check-scan
LEVELS=qm_top``) passes on this database: 4 chains of 958 flops (one
lockup latch in chain 3) and the 64 slice chains, shifted through the
netlists of this top and of ``slice_route_11`` over 1,578 cycles. The
project's flat timing check of all three modes, run beside the first full
sign-off run, was stopped by the machine for memory in its func SS session.
Run again after ``so_top_10`` in the shift mode alone (``MODES=shift
SESSIONS=2``, 6 threads a session, 18 minutes), it fails with 23 misses:

.. code-block:: text

   flat_timing: shift SS setup: worst slack 4377.2 ps at request_data[27]_reg/SI
   flat_timing: shift SS hold: worst slack 4.2 ps at u_slice_5/u_config.data_q[0]_reg/D
   flat_timing: shift FF hold: worst slack -7.8 ps at u_slice_5/u_config.data_q[0]_reg/D
   flat_timing: shift FF slice hold budgets: least margin -27.7 ps at u_slice_4/timestamp[12]
   flat_timing: shift SS slice hold budgets: least margin -67.7 ps at u_slice_7/ptr_sop
   flat_timing: shift SS slice setup budgets: least margin -526.6 ps at u_slice_7/scan_in[7]
   FAIL flat_timing 23 misses, first: u_slice_0/ptr_queue[1] misses its shift SS setup budget by 357.7 ps

In the bist mode alone (``MODES=bist``, 18 minutes) it fails with the same
24 misses as the func mode (setup -24.8 ps at SS at
``u_slice_7/u_enqueue.input_descriptor[5]_reg/D``, hold -7.8 ps at FF,
budget margins down to -410.7 ps of setup and -69.5 ps of hold). So flat
timing of this release has now run in all three modes.

What is open
------------

- drc of this top: not run to its end (above).
- Flat timing fails in all three modes (above); the far_slice_wires fault
  stays open while its clean run fails.

- The 13 hold misses at FF, the port skew on the late side and the slew at
  ``u_slice_1/enq_cell[9]`` (above). A trial of a further pass (late port
  leaves given a faster Vt, a hold margin of 8 ps at the slice pins, the
  FF swaps barred from cells near the SS slew limit, slew swaps at SS) was
  started in a scratch folder beside sign-off and was killed by the
  machine for memory in its detailed route; nothing of it is judged.
- Fourteen delay buffers in front of ``u_slice_1``'s clock pin are RVT,
  where the clock trim puts in LVT ones and the other slices' are LVT:
  that pin reads 807.8 ps at SS against 683.4 to 742.7 ps for the other
  slices, and 455.0 ps at FF against 429.1 to 464.3 ps for the four others
  probed there (0, 3, 5 and 7), which is why
  ``u_slice_1``'s registers read about 100 ps late at SS only in flat
  timing (probe of the release of ``top_route_11`` in one-corner sessions).
  Which step made them RVT was not traced; the Vt swaps of
  ``flow/eco.tcl``, which do not spare clock tree cells, are the likely
  one.
