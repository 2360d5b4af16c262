qm_slice placement, first RTL
=============================

The first full RTL of the slice was synthesized at the slow corner and
placed on its floorplan with ``make place-slice`` (8 threads). Run 1 used
the first RTL and run 2 a revision of it a few minutes later, with the same
flow. Both runs read ``constraints/qm_slice/func.sdc`` with ideal clocks,
5% OCV and 35 ps of setup uncertainty, and both ran on the scan netlist.

Synthesis gave far more cells than the plan's 24,000:

.. code-block:: text

   60122  8.2E+03 cells
   12006  3500.95   DFFHQNx1_ASAP7_75t_L
     560  146.966   ICGx1_ASAP7_75t_R
    4272  311.429   BUFx2_ASAP7_75t_L

About 5,900 of the cells are buffers that ABC inserts, and the placement
stage removes them first (``RSZ-0026 Removed 6135 buffers``). The rest
follows from the flops: 12,000 of them, mostly per-queue state and the head
update store, with 560 clock gates. With DROP_WALKS = 4 synthesis gave
59,463 cells, so the walk count moves the size by about 1%.

Cause
-----

Timing repair ended each run with positive slack, and the slack was lost
afterwards in legalization and the wire-length passes of
``improve_placement``:

.. code-block:: text

   final | ... | +0.1% |    0.237 | ... | u_link_arbiter.deq_bypass_q\[17\]_reg/D
   qm_slice place: cells 60222, flops 12566, utilization 49.7%, SLVT 1.1%, WNS -55.8 ps, TNS -2913.3 ps

The worst paths of run 1 run from ``head_read_queue`` through the
per-queue state lookup to ``u_link_arbiter.deq_bypass_q`` (17 logic stages
and 9 fanout buffers). In run 2 they end on the enables of the per-queue
clock gates (``u_queue_state.g_queue[*].u_class_gate.u_icg/ENA``), whose
gating check needs about 60 ps of setup, 37 ps more than a flop. After the clock tree
the gates are clocked earlier than their registers, so these paths will
tighten further.

Fix
---

The placement stage now repairs setup once more after ``improve_placement``
and legalizes the moved cells again. Tried on the database of run 2, this
took the slack from -47.7 ps to -3.2 ps and the TNS to -11.7 ps. The macro
paths are left to the clock tree stage, since they depend on where the
macro clock pins join the tree.

Results
-------

====================== ============ ============ ======================
Figure                 Run 1        Run 2        Run 2, repaired again
====================== ============ ============ ======================
cells at synthesis     60,122       60,649       60,649
flops                  12,566       12,599       12,599
placed cells           60,222       59,634       59,634
utilization            49.7%        47.9%        47.9%
setup WNS (SS)         -55.8 ps     -47.7 ps     -3.2 ps
setup TNS (SS)         -2,913 ps    -5,055 ps    -11.7 ps
hold WNS (FF)          -1.7 ps      -1.5 ps      not run
into macros (worst)    +46.9 ps     not run      not run
out of macros (worst)  +83.8 ps     not run      not run
stage run time         12.5 min     9.2 min      1 min
====================== ============ ============ ======================

The macro slacks are taken with ideal clocks, so they are a trend only.
Hold is repaired after the clock tree. Congestion was not judged at this
stage.

.. image:: slice_place_1.png
   :width: 480
