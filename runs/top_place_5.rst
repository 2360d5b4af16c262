qm_top placement with a Kogge-Stone carry
=========================================

This run placed the top at commit 4383f5b on the clocked slice's views,
with the drop counter increments mapped on a Kogge-Stone carry
(``carry_map kogge-stone``) and abc's default script at the period. The
slice clock pins got no clock latency (see below).

.. code-block:: text

   qm_top place: chains of 951 952 952 952 flops, 1 lockup latches
   qm_top place: cells 24192, flops 3810, utilization 76.0%, SLVT 10.6%, WNS -492.1 ps, TNS -97966.4 ps
   qm_top place: checks: slvt 0 unconstrained 0 unmatched 0 macros 0 supplies 0 scan 0
   u_drop_counters.gen_bank[4].u_bank.count[6][31]_reg/D (SDFHx1_ASAP7_75t_L) 1109.35 1601.41 -492.07 (VIOLATED)
   ptr_queue[31] (output)                611.00  955.92 -344.92 (VIOLATED)

Slice clock pins
----------------

The slice's arcs are not late while the clock is ideal. OpenSTA takes the
slice's clock tree path off each slice arc, so ``u_slice_0/ptr_empty``
leaves 110.3 ps after the ideal edge at SS, although its Liberty arc is
437 ps and the view's ``max_clock_tree_path`` is 345.6 ps. With the clock
propagated the same pin leaves 455.9 ps after its own clock arrival. A
trial with ``set_clock_latency -301.7`` on ``u_slice_*/core_clk`` moved
that output to -191.4 ps, so the insertion delay counted twice. The flow
therefore sets no latency on these pins. In this run the worst path out of
a slice output has +456.8 ps and the worst into a slice input has
+73.2 ps (``u_slice_1/core_rst_n``).

Drop counters
-------------

The Kogge-Stone map alone did not shorten the increment. Abc restructures
the prefix carry for area under a target of 1,176 ps, which it meets
without wires, so the carry is still a chain of seven to eight OR5 gates
(815 ps unplaced, 1,601 ps placed with the wire buffers of the north
strip). The flow now balances the logic (``if -g``) before abc maps it,
with a target of 400 ps. That cuts the unplaced counter path to 564 ps
for 738 more cells (15,694 instead of 14,956) and is in the committed
flow.

The top was placed again with that netlist and the same flow otherwise,
and the worst path is still a counter bit:

.. code-block:: text

   qm_top place: cells 25237, flops 3810, utilization 76.1%, SLVT 8.0%, WNS -324.2 ps, TNS -47623.3 ps
   qm_top place: checks: slvt 0 unconstrained 0 unmatched 0 macros 0 supplies 0 scan 0
   u_drop_counters.gen_bank[6].u_bank.count[0][30]_reg/D (SDFHx2_ASAP7_75t_L) 1066.50 1390.71 -324.21 (VIOLATED)

The picture and the endpoint counts below are those of the first
placement. The second was not inspected beyond its report.

Of the 824 violating endpoints of this run, 442 are counter bits, 131 the
bank read registers (``bank_count``), 112 in ``u_registers`` and 32 the
``drop_count`` registers. The counters still spread along the north strip,
so a placement region per bank is the next change.

================== ============ ============ ============ ============
Figure             top_place_3  top_place_4  top_place_5  balanced abc
================== ============ ============ ============ ============
slice views        placed       clocked      clocked      clocked
adder carry        ripple       ripple       Kogge-Stone  Kogge-Stone
cells at synthesis 15,201       15,201       14,956       15,694
placed cells       25,258       not kept     24,192       25,237
utilization        76.1%        not kept     76.0%        76.1%
SLVT share         9.2%         not kept     10.6%        8.0%
setup WNS (SS)     -631.5 ps    -601.6 ps    -492.1 ps    -324.2 ps
setup TNS (SS)     -122,905 ps  -52,086 ps   -97,966 ps   -47,623 ps
violating ends     not kept     837          824          not counted
hold WNS (FF)      +0.2 ps      not kept     -7.9 ps      -34.3 ps
stage run time     23 min       stopped      21 min       35 min
================== ============ ============ ============ ============

The figures of ``top_place_4`` are from before legalization. The hold
figure is not repaired before the clock tree. The slice's netlist is the
same as for ``slice_place_4`` with the changed synthesis script (ripple
carry kept, 61,712 cells), so the slice was not placed again. The
target of -59 ps is not met, and no clock tree was built.

.. image:: top_place_5.png
   :width: 480
