qm_top placement on the slice's early abstract
==============================================

The top was synthesized with the slice as a black box from the timing view
of the placed slice (``slice_place_3``), floorplanned with the eight slices
in four columns and two rows, and placed with ``make place-top``. The early
abstract has ideal clocks, so every figure here is an estimate.

The slice came out at 190.08 x 127.44 um instead of the plan's 122 x 82 um,
so the top grew with it:

.. code-block:: text

   qm_top floorplan: slice 190.08 x 127.44 um, core 808.27 x 322.11 um, strips west 12.0 east 12.0 north 21.0 south 38.2 um
   qm_top place: cells 21913, flops 3252, utilization 75.9%, SLVT 15.9%, WNS -374.0 ps, TNS -314858.6 ps
   qm_top place: checks: unconstrained 0 unmatched 0 macros 0 supplies 0 scan 0

Cause
-----

Two groups of paths fail. The first runs from ``scan_enable`` through a
buffer tree of 3,249 loads to the SE pins, and it is timed only because the
flow frees the mode pins from their case analysis to repair the shift
paths. It is false in every mode, since the pin is static in each. The
second group is real: the drop counters read, increment and write one of
64 counters of 32 bits through a shared incrementer, and the counters of
the far slice columns sit up to 600 um away in the north strip.

.. code-block:: text

   u_drop_counters.count[42][30]_reg/D (SDFHx1_ASAP7_75t_L) 1088.66 1462.66 -374.01 (VIOLATED)
   u_ahb_slave.state[4]_reg/SE (SDFHx1_ASAP7_75t_L) 1108.84 1311.17 -202.33 (VIOLATED)

The density map also shows cells in the centre channel and in the channel
west of the last column, which the plan keeps for routing and repeaters.

Fix
---

The flow now cuts the paths that start at the mode pins in its own session
(the committed SDC still holds them by case analysis), and soft blockages
keep logic out of the channels between slices. The drop counter path needs
an RTL change (a counter bank per slice column, or an incrementer per
slice), which the flow cannot supply.

================== ============
Figure             top_place_1
================== ============
die                810.4 x 324.3 um
cells (own)        21,913
flops              3,252
utilization        75.9%
SLVT share         15.9%
setup WNS (SS)     -374.0 ps
setup TNS (SS)     -314,859 ps
hold WNS (FF)      +1.4 ps
scan chains        812 to 813 flops, one lockup latch
stage run time     17 min
================== ============

.. image:: top_place_1.png
   :width: 480
