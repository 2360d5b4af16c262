qm_slice rebuilt with the 800 um lane budgets and its port buffers at the pins
==============================================================================

This run rebuilt the slice from synthesis in an empty build folder at
8 threads, as the first half of a release run. Two inputs changed since
``slice_route_4c``:

- The lane budgets in the slice constraints and the slice's sign-off
  configuration are the plan's figures for the 800 um hop: 640 ps on the
  west inputs and 560 ps on the west and east outputs (480 ps and 400 ps
  before). The broadcast inputs and the north and south outputs keep
  520 ps and 400 ps.
- Every port buffer is put back at its pin after the timing-driven
  placement and again at the start of the clock tree stage.

Port buffers
------------

Flat timing of ``so_top_7`` found a 1.2 ns slew on the wire into
``u_slice_7/scan_in[1]``. A first placement in this run, with the new
budgets but without the move, showed why: the timing-driven placement pulls
each port buffer towards its loads, and the wire between the pin and the
buffer is then driven from the top, which neither level's timing sees whole.
Distance from the pin to the first cell on the port's net:

.. code-block:: text

   placed, no move               scan_in[1] input208 49.8 um, scan_in[3] input210 58.7 um, enq_cell[9] input190 28.5 um
   placed, moved after global    scan_in[1] input208 55.6 um, scan_in[3] input210 55.7 um, enq_cell[9] input190 29.5 um
   clock tree, moved again       scan_in[1] hold13872 1.4 um, scan_in[3] hold18320 1.4 um, enq_cell[9] hold13500 1.5 um

A move after the timing-driven global placement alone did not hold, since
``improve_placement`` pulled the buffers back, so the clock tree stage
moves them a second time before its legalization. The hold buffers that
the clock tree stage adds on a port's net now stand at the pin:

.. code-block:: text

   qm_slice place: 149 port buffers put at their pins
   qm_slice cts: 149 port buffers put at their pins

Stages
------

.. code-block:: text

   qm_slice place: cells 67576, flops 12604, utilization 48.5%, SLVT 0.0%, WNS -2.3 ps, TNS -6.5 ps
   qm_slice cts: cells 76795, flops 12604, utilization 52.5%, SLVT 0.4%, WNS -0.1 ps, TNS -0.1 ps
   qm_slice global_route: cells 76982, flops 12604, utilization 52.6%, SLVT 0.6%, WNS 0.5 ps, TNS 0.0 ps
   qm_slice route: detailed route done with 0 violations
   qm_slice eco: before repair: setup WNS -1.3 ps, hold WNS 3.2 ps
   qm_slice eco: 3 hold, 57 setup and 3 slew swaps, 0 pins still over their slew limit
   qm_slice final: cells 76982, flops 12604, utilization 52.6%, SLVT 0.6%, WNS 4.2 ps, TNS 0.0 ps

The detailed route took 4 h 13 min (23:16 to 03:29) against 1 h 46 min in
``slice_route_4``, with 21,381, 2,860, 1,926, 40, 5, 4, 4 and 0 violations
after its passes (21,705, 2,861, 1,963, 23, 6, 6 and 0 before) and a peak of
28.2 GB. The passes were about twice as long each. A top run at 4 threads
and two bench helpers shared the machine for most of it, and the machine
itself is not the one of ``slice_route_4``, so the cause of the longer run
is not known.

================================ ================ ================
Figure                           slice_route_4c   slice_route_6
================================ ================ ================
cells after routing              76,879           76,982
cell area                        11,280.8 um2     11,289.1 um2
utilization                      52.52%           52.6%
setup WNS, final stage (SS)      +11.5 ps         +4.2 ps
hold WNS, final stage (FF)       +6.4 ps          +6.6 ps
SLVT share                       0.5%             0.6%
router violations                0                0
================================ ================ ================

The slice is still above the 52.5% window of the outline check, with
about 8 um2 more cell area than before.

Sign-off ``so_slice_4``
-----------------------

Every check in the func, shift and bist modes at the slow and fast corners,
at 6 jobs, in 52 minutes:

.. code-block:: text

   PASS  slack        54 of 54 items passed
           setup/func/SS: 0.004193 ns, deq_request_valid_reg/QN to u_store.snapshot_head[2]_reg/D
           hold/func/SS: 0.019888 ns, scan_in[5] to sweep_read_queue[4]_reg/SI
   PASS  drc          3 of 3 items passed (56 of the die's 280 windows)
   PASS  mutants      2 of 2 items passed
   OPEN  faults       4 of 5 items passed
           error square_slice: the command fails without the fault: make: *** [flow/checks.mk:48: check-outline] Error 1
   SIGNOFF OPEN qm_slice (not signed off): 29 passed; open: faults; not applicable: frozen, antenna, rebuilt, levels

The worst hold is 6.2 ps and power 45.8 mW. The project's macro margin
check on the netlist and SS parasitics of ``so_slice_4``:

.. code-block:: text

   PASS macro_margin 40.2 ps out of u_head_table.u_macro to u_link_arbiter.deq_bypass_q[86]_reg/D (at least 40.0 ps, extracted parasitics)
 The run started while the
bench was being shortened in the working tree (committed as 6386fd5), so
its bench, coverage, gate-level and mutants checks ran on a bench between
ec4f17e and 6386fd5. The committed bench was run at the top only
(``bench_time2``); CI runs it at both levels. The sweep interval of 658
cycles comes from that bench's random draws (667 before).

================================ ============= =============
Figure                           so_slice_3    so_slice_4
================================ ============= =============
setup WNS (SS, sign-off)         +11.5 ps      +4.2 ps
hold WNS (sign-off)              +5.6 ps       +6.2 ps
power                            45.7 mW       45.8 mW
macro margin (project check)     40.3 ps       40.2 ps
checks passed                    28            29
================================ ============= =============

.. image:: slice_route_6.png
   :width: 480
