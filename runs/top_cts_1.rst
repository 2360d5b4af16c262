qm_top clock tree on the placed slice's views
=============================================

The clock trees of core_clk and fabric_clk were built on the database of
``top_place_3``, with the eight slices described by the views of the
placed slice. The tree builder gave the slices a tree of their own:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 8 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3637 sinks.
   qm_top cts: cells 27098, flops 3810, utilization 76.2%, SLVT 9.9%, WNS -6288.5 ps, TNS -2814543.2 ps
   14709.53 source latency u_slice_0/core_clk ^
   -4068.61 target latency ptr_cell[0]_reg/CLK ^

Cause
-----

The slice's clock pin in those views carries the whole unbuffered clock
net of the placed slice:

.. code-block:: text

   pin("core_clk") {
     direction : input;
     clock : true;
     capacitance : 2958.4399;

No buffer at the top can drive 2.96 pF at 850 MHz, so the slices' clock
arrives 14.7 ns late and drags the top's own registers, which share the
root, to 4.1 ns. The figures of this run say nothing about the top's tree.

Fix
---

The top is now laid out on views written from the slice's clock tree
database (``make clocked-slice``, in ``build/qm_slice/clocked``), whose
clock pin is the root buffer of the slice's tree and which carry the
slice's insertion delay. The placed slice's views stay in use for the top's
synthesis and for CI, which need only the ports.

================== ============
Figure             top_cts_1
================== ============
setup WNS (SS)     -6,288 ps
setup TNS (SS)     -2,814,543 ps
hold WNS (FF)      -10,559 ps
slice clock pin    14.7 ns
register latency   up to 4.1 ns
cells (own)        27,098
================== ============

No global routing was run on this database.
