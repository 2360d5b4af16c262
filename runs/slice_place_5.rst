qm_slice placement with the second store port and four walks
=============================================================

Commit 56f8c42 gave the head update store a second post port for the ends
of drop walks, so that a walk no longer stalls every enqueue, and set
DROP_WALKS to 4. This run places that RTL with the committed flow scripts
and the synthesis script as it stood then (adders mapped for speed), at 4
threads into a scratch build folder (``BUILD_DIR=build/scratch/slice3``).

.. code-block:: text

   qm_slice place: chains of 1493 1493 1493 1493 1493 1493 1493 1494 flops, 0 lockup latches
   qm_slice place: cells 67300, flops 12505, utilization 48.5%, SLVT 0.1%, WNS -6.5 ps, TNS -27.9 ps
   qm_slice place: checks: slvt 0 unconstrained 0 unmatched 0 macros 0 supplies 0 scan 0

The store's second port added about 7,600 cells, and the die grew from
190.08 x 127.44 um to 196.99 x 132.03 um at the same utilization target.
The worst endpoints are the occupancy counters of the queue state and the
store's read snapshot, a few picoseconds short:

.. code-block:: text

   u_queue_state.occupancy[30]_reg/D (SDFHx1_ASAP7_75t_L)   1118.21 1124.69   -6.48 (VIOLATED)
   u_store.snapshot_head[20]_reg/D (SDFHx1_ASAP7_75t_L)     1100.84 1104.72   -3.88 (VIOLATED)

================== ============== ==============
Figure             slice_place_4  slice_place_5
================== ============== ==============
RTL                7ca40fd        56f8c42
DROP_WALKS         8              4
cells at synthesis 61,712         69,353
placed cells       59,696         67,300
flops              12,597         12,505
die                190.08 x 127.44 196.99 x 132.03
utilization        48.0%          48.5%
setup WNS (SS)     +0.5 ps        -6.5 ps
setup TNS (SS)     0.0 ps         -27.9 ps
hold WNS (FF)      -1.6 ps        +0.1 ps
================== ============== ==============

The slack is within the -59 ps allowed at this stage, with scan flops,
clock gates, OCV and uncertainty in. Clocks are ideal here, and this RTL
has no clock tree, routing or GDS yet.

.. image:: slice_place_5.png
   :width: 480
