qm_slice: the mended slice, placed and routed again
===================================================

The slice's RTL changed for four faults found in simulation against the
interface (free pointers paused while the slice held credit and free cells,
drop walks freed about half a cell per cycle for a held class whatever
DROP_WALKS was, a walk read was held off for good beside a write buffer
kept at 7 entries or more, and the enqueue stalled on buffer room in bursts
of one bank with pointers used in order). The bench's checks for them fail
on the RTL of ``slice_route_9`` and pass on the mended one:

=================================== =========================== ===========================
Check (run)                         RTL of slice_route_9        Mended RTL
=================================== =========================== ===========================
free pointers after a reset         1,024 in 1,049 cycles,      1,024 in 1,024 cycles on
(shallow)                           25 pauses on every lane     every lane
held class at limit 0 and full      82 of 1,408 cycles without  none; 1,000 enqueues and
rate (shallow, lane 0)              a credit or pointer         1,000 cells back per 1,000
walk beside a full write buffer     0 of 6 cells back in 1,345  all 6 back, queue empty
(shallow, lane 1)                   cycles, queue locked
twelve flows requested in turn      5 and 1 cycles without a    none in 2,400 cycles, and
(banks, 2,400 cycles)               credit on lanes 0 and 2     none in 20,000 (seeds 1 to 5)
=================================== =========================== ===========================

What changed in the RTL, and why each part was needed:

- ``qm_free_list``: the group registers are built with the allocated cell
  left out, so nothing is passed over, and banks are taken in rounds in an
  LFSR order, so consecutive pointers never share a bank while another has
  a free cell and a flow of every fourth pointer still spreads over the
  banks. The walks return cells on two ports.
- ``qm_drop_walk``: every context asks the arbiter for its own bank and
  reads ahead to the successor while it decides, so one walk reads a cell
  every two cycles. A walk frees every expired packet at the head of its
  queue, starts in the head phase so its first decision checks the age
  again, and one more start waits, with its queue locked, while every
  context is busy. With the read-ahead alone the held-class check still
  saw 12 cycles without a credit: a context idled 70% of the time with no
  expired head to take, and every cycle lost was an enqueue stall for a
  walk deciding on a one-cell queue. A walk now waits instead, while the
  enqueue holds a descriptor of its one-cell queue at the commit stage, and
  the check then passed on seeds 1 to 5.
- ``qm_link_arbiter``: one walk read per bank per cycle, chosen in turn
  among the contexts, and above the 7-entry threshold the drain goes first
  for at most 15 free slots in a row.
- ``qm_queue_state``: the one-cell flag of each walk's queue is registered
  (an append is the only change to a locked queue between the walk's own
  decisions). Combinational, it left the first placement at -36.8 ps after
  repair, on the walk's decrement into the occupancy clock gates; with the
  flag registered and the walk port chosen ahead of the decisions, the
  placement repair ended at +0.1 ps before legalization.
- ``qm_enqueue``: no stall for walks; it tells the walks which queue may
  commit next.

Layout
------

All runs at 8 threads in a scratch worktree of the branch, beside
sign-off and bench runs.

========================= ============ ============ ============ ===========
Figure                    Placement    Clock tree   Global route Detailed
                          (1.078)      (1.078)      (1.078)      route
========================= ============ ============ ============ ===========
Cells                     76,566       80,815       not finished
Utilization               50.4%        52.9%
WNS                       -1.7 ps      0.0 ps
Hold buffers                           1,911
Global route wire                                   817.2 mm,
                                                    no overflow
========================= ============ ============ ============ ===========

At a growth allowance of 1.078 the core was 198.07 x 132.03 um, and the
clock tree stage left 52.9%, above the outline check's 52.5%: the mended
slice adds more hold buffers (1,911 against 1,646) and repair than the
allowance held. The run was stopped in its global route repair, and the
allowance is now 1.100, which gives a core of 199.69 x 133.11 um.

The run that stands was started from synthesis at commit 78b9761 (the free
ports taken in turn), at 8 threads:

.. code-block:: text

   qm_slice floorplan: cells 10754 um2, 12672 flops, macros 1966 um2, core 199.69 x 133.11 um
   qm_slice place: cells 75182, flops 12672, utilization 49.1%, SLVT 1.1%, WNS -5.2 ps, TNS -28.1 ps
   qm_slice cts: reordered 12079 flops in 8 runs over 1987 leaf groups: links between leaves 8670 before, 1993 after; 21439 um of chain before, 37517 um after

The clock tree stage, repaired in its own session, inserted 1,639 hold
buffers for 1,307 endpoints, and the global route has no overflow:

.. code-block:: text

   qm_slice cts: cells 79172, flops 12672, utilization 51.6%, SLVT 2.1%, WNS -2.0 ps, TNS -2.0 ps
   Total          2787519       1063167           38.14%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 781650 um

51.6% is inside the outline check's window of 51.5% to 52.5%. The global
route stage's repair started from -50.4 ps on 413 endpoints (worst into
``u_link_arbiter.deq_bypass_q[86]_reg``) and ended short of the goal:

.. code-block:: text

   final |      22 |     519 |       31 |      0 |    98 |    +0.0% |  -18.253 |      -43.8 |      -62.6 |      8 | u_queue_state.g_queue[49].u_count_gate.u_icg/
   [INFO RSZ-0032] Inserted 97 hold buffers.
   qm_slice global_route: cells 79280, flops 12672, utilization 51.6%, SLVT 2.5%, WNS -18.3 ps, TNS -65.3 ps

The eight endpoints left are the occupancy clock gates, at the end of a
walk's decision and its decrement, the path that the registered one-cell
flag shortened at placement. ``slice_route_9`` ended this stage at +1.8 ps.
The picture is the placement density of ``4_cts.odb``, with the six macros
along the south edge:

.. image:: slice_route_10.png
   :width: 480

The detailed route had started when the work of this change was landed, so it, the
routed repair (whose Vt swaps must recover the 18.3 ps or the walk's
decrement path must be shortened first), the views, the slice's sign-off
and a top on its views are still to come.

The first clock tree stage of this RTL stopped with signal 11 in the
resizer's repair_design, on a driver that the scan chain order had
destroyed through the database. The stage now saves the tree
(``4_cts_tree.odb``) and repairs it in a session of its own.
