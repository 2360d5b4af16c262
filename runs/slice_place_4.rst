qm_slice placement after the model's rules
==========================================

The slice RTL changed after ``slice_place_3``: the age sweep now checks
its candidate in the cycle of its read, a walk read may take its bank
while the write buffer holds entries for other addresses, and an ungranted
walk request is held. These add a 128-to-1 eligibility read into the
head-table read enable and a 12-entry address compare into each bank's
address mux. This run checks that the slice still places at the
specification's period with those paths in. It was run at commit 7ca40fd
with the committed flow scripts, 4 threads, into a scratch build folder
(``BUILD_DIR=build/scratch/slice2``), while the main slice database was held
by the routing run.

.. code-block:: text

   qm_slice place: chains of 1504 1505 1504 1505 1505 1504 1505 1505 flops, 0 lockup latches
   qm_slice place: cells 59696, flops 12597, utilization 48.0%, SLVT 0.0%, WNS 0.5 ps, TNS 0.0 ps
   qm_slice place: checks: unconstrained 0 unmatched 0 macros 0 supplies 0 scan 0

The new paths are not among the worst. The worst endpoints are the free
counts of the free list and the dequeue bypass registers of the link
arbiter, as before:

.. code-block:: text

   u_free_list.free_count[35]_reg/D (SDFHx1_ASAP7_75t_L)      1112.37 1111.82    0.55 (MET)
   u_link_arbiter.deq_bypass_q[13]_reg/D (SDFHx1_ASAP7_75t_L) 1115.91 1115.11    0.80 (MET)

================== ============== ==============
Figure             slice_place_3  slice_place_4
================== ============== ==============
RTL                1c4b4a2        7ca40fd
cells at synthesis 60,649         61,712
placed cells       59,632         59,696
flops              12,599         12,597
utilization        47.9%          48.0%
setup WNS (SS)     -3.2 ps        +0.5 ps
setup TNS (SS)     -11.7 ps       0.0 ps
hold WNS (FF)      -1.5 ps        -1.6 ps
================== ============== ==============

Clocks are ideal at this stage, and the hold figure is repaired after the
clock tree. The routing run of the main database (``slice_route_1``) still
uses the RTL of ``slice_place_3``, so the routed figures do not yet include
this change.

.. image:: slice_place_4.png
   :width: 480
