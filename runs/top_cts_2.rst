qm_top clock tree on the clocked slice's views
==============================================

The trees of core_clk and fabric_clk were built on the placed top with the
eight slices described by the views of the slice's clock tree (clock pin
20 fF, clock tree path 239.1 ps min and 326.2 ps max at SS). The first tree
(``top_cts_2``) was built on ``top_place_7`` with the committed clock script:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 8 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3758 sinks.
   [INFO RSZ-0047] Found 18 long wires.
   [INFO RSZ-0046] Found 1700 endpoints with hold violations.
   qm_top cts: cells 27176, flops 3931, utilization 76.2%, SLVT 0.3%, WNS -119.0 ps, TNS -176.9 ps
   free_cell[38]_reg/D (SDFHx1_ASAP7_75t_L) 1830.76 1949.80 -119.04 (VIOLATED)

Cause
-----

The Thunersee-QM plan (Floorplan) has the tree reach each slice pin earlier
than the top's registers by the slice's insertion delay. The tree builder
balanced the slice tree against the register tree, but then repaired the
long wires to the outer columns, which made those pins late. In the
finished database the slice pins were reached at SS at:

====== ======== ======== ======== ========
Column 0        1        2        3
====== ======== ======== ======== ========
south  695.0 ps 348.5 ps 360.0 ps 637.3 ps
north  577.2 ps 385.6 ps 366.9 ps 520.1 ps
====== ======== ======== ======== ========

against a median of about 778 ps at the top's registers. The registers
inside the slices of columns 0 and 3 were therefore clocked up to 260 ps
after the top registers that take their outputs (slice 3's ``free_cell``
reaches the west station across 620 um) and after the registers that feed
them. Those of the inner columns were clocked before the top registers that
take their outputs. Both gave hold misses, 1,700 in all. Hold repair added
6,135 buffers and cost the setup margin that repair had just made.

Fix
---

The clock script now measures the arrival at every slice pin and the median
arrival at the top's registers at SS after the tree is built. It adds
delay buffers at the root of the register tree until the median leads the
latest slice pin by the slice's mean insertion delay (282.7 ps), and then
in front of each earlier slice pin until it reaches the latest one:

.. code-block:: text

   qm_top cts: slice insertion 282.7 ps, register median 780.4 ps, slice target 619.0 ps
   qm_top cts: 5 delay buffers at the register root, median now 909.0 ps
   qm_top cts: u_slice_1/core_clk: 11 delay buffers, arrival 621.6 ps
   qm_top cts: u_slice_7/core_clk: 6 delay buffers, arrival 623.0 ps

The same script was run on ``top_place_7`` (``top_cts_3``) and, through
``make cts-top``, on ``top_place_8`` (``top_cts_4``):

.. code-block:: text

   qm_top cts: cells 23595, flops 3810, utilization 76.1%, SLVT 0.2%, WNS -32.7 ps, TNS -32.7 ps
   u_drop_counters.gen_bank[6].u_bank.count[3][1]_reg/SI (SDFHx1_ASAP7_75t_L) 1882.64 1915.34  -32.70 (VIOLATED)
   free_cell[38]_reg/D (SDFHx1_ASAP7_75t_L) 1948.67 1932.09   16.58 (MET)

================== ============ ============ ============ ============
Figure             top_cts_2    top_cts_3    top_cts_4    top_cts_5
================== ============ ============ ============ ============
placement          top_place_7  top_place_7  top_place_8  top_place_9
slice pins (SS)    348 to 695   616 to 632   616 to 632   616 to 632
register median    778 ps       913 ps       909 ps       906 ps
hold endpoints     1,700        1,604        1,302        1,481
hold buffers       6,135        4,917        4,386        4,767
cells              27,176       26,023       23,595       25,448
setup WNS (SS)     -119.0 ps    -32.2 ps     -32.7 ps     +35.8 ps
setup TNS (SS)     -176.9 ps    -55.5 ps     -32.7 ps     0 ps
hold WNS (SS)      +20.9 ps     +14.5 ps     +12.3 ps     +11.5 ps
hold WNS (FF)      -19.4 ps     +7.3 ps      +5.0 ps      +9.5 ps
================== ============ ============ ============ ============

The one endpoint that still failed in ``top_cts_4`` is the first flop of a
scan chain in bank 6, whose scan input came from ``scan_in[2]`` at the west
end of the south edge, about 900 um of wire away. The flow times it at the
core period because it leaves scan_enable free. ``top_place_9`` moved the
top's scan pins to the foot of the centre channel and registered the read
class beside each bank, and its tree (``top_cts_5``) met setup before hold
repair and kept 35.8 ps after it:

.. code-block:: text

   qm_top cts: cells 25448, flops 3835, utilization 76.1%, SLVT 0.1%, WNS 35.8 ps, TNS 0.0 ps
   gen_lane[6].u_station.slice_deq_valid_reg/D (SDFHx4_ASAP7_75t_R) 2000.23 1964.39   35.83 (MET)

The hold misses that remain come from the register tree itself. Within one
bank fence of 33 x 23 um the registers were clocked up to 190 ps apart, and
the tree builder's obstruction handling, buffer distance and cluster size
changed the spread of the middle 90% of the registers by no more than a
few picoseconds once the buffers were legalized (158 ps stock, 156 to
167 ps otherwise). In ``top_cts_3`` the largest groups of hold endpoints
were counter bits (411 of 1,604, half of them scan inputs) and the west
station registers that take the slices' outputs.
