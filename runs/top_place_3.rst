qm_top placement with a counter bank per slice
==============================================

This run placed the revised top RTL, in which the drop counters keep one
bank of eight counters per slice (``qm_drop_counter_bank``), with the flow
of ``top_place_2`` and the mode pins under a multicycle path. The slice's
early abstract was that of ``slice_place_3``.

.. code-block:: text

   qm_top place: cells 25258, flops 3810, utilization 76.1%, SLVT 9.2%, WNS -631.5 ps, TNS -122904.7 ps
   qm_top place: checks: unconstrained 0 unmatched 0 macros 0 supplies 0 scan 0
   u_drop_counters.gen_bank[5].u_bank.count[5][31]_reg/D (SDFHx1_ASAP7_75t_L) 1117.86 1749.33 -631.47 (VIOLATED)
   request_data[9]_reg/SE (SDFHx1_ASAP7_75t_L) 1106.17 1285.73 -179.56 (VIOLATED)

Cause
-----

The counter banks removed the shared incrementer, and the TNS fell to a
fifth. The worst path is now the carry of one 32-bit counter: seven OR5
stages in a row, spread along the north strip with four wire buffers
between them. Synthesis leaves the increment as yosys's ripple carry, so
a parallel-prefix carry map in synthesis is the next change to try, with
the counters of each bank kept together by a placement region.

The SE paths came back in the group of the clock crossings. A multicycle
path does not override the crossings' ``set_max_delay`` between core_clk
and fabric_clk, so scan_enable was still timed at 1,176 ps into the fabric
flops. The flow now puts a max delay of eight core cycles on the mode pins
instead, which outranks a bound between clocks.

About 5% of the cells (1,235 of 25,179) stand inside the slice array, in
the channels, most of them repair buffers that the soft blockages admit.

================== ============ ============ ============
Figure             top_place_1  top_place_2  top_place_3
================== ============ ============ ============
cells (own)        21,913       23,759       25,258
flops              3,252        3,252        3,810
utilization        75.9%        76.0%        76.1%
SLVT share         15.9%        11.4%        9.2%
setup WNS (SS)     -374.0 ps    -950.7 ps    -631.5 ps
setup TNS (SS)     -314,859 ps  -656,821 ps  -122,905 ps
hold WNS (FF)      +1.4 ps      +0.6 ps      +0.2 ps
stage run time     17 min       25 min       23 min
================== ============ ============ ============

The top is far from timing, so it is taken to the clock tree and global
routing only, to judge congestion, and not to detailed routing.

.. image:: top_place_3.png
   :width: 480
