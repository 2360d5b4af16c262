qm_top to global route on the mended slice
==========================================

The top was laid out as far as global routing on the clocked views of the
mended slice (``slice_route_11`` at growth 1.115, slice core
202.07 x 134.73 um), at 4 threads in a worktree of its own. The slice
folder was copied from that run once its clock tree stage had ended, and
``make THREADS=4 clocked-slice`` wrote its views. The top's die is
867.02 x 346.95 um. The run was made twice: first at commit cb53986 with
the global route and routed repair changes below, then at 0ca00b8 with
the signal wire estimate changed as well, which placed the top again. The
second run is the one recorded in the table of runs.

Cause
-----

Every repair before a route times the nets it changes on an estimate, and
the estimates missed the routes in two ways.

The routed passes (``flow/qm_top/eco_route.tcl``) read the extraction and
never estimated anything, so a net that the repair changed lost its
parasitics and was timed as a wire of no length. On global route
parasitics, five wires of 155 to 236 um were split half way the same way:
the load of the 171 um one read 8.1 ps of slew and arrived 81 ps earlier,
against 46.5 ps and 43 ps earlier with a placement estimate behind the
SPEF. The passes of ``top_route_10`` ran that way, and each read 80 to
130 ps worse on the next extraction than on its own figures. They now
estimate every net from placement before they read the extraction. This
was checked on a global route only, since no detailed route was run.

Placement and the clock tree stage estimated signal wires as M4 across
and M3 upright, but the long horizontal runs in the strips route on M2,
which has 2.3 times M4's resistance per um. The worst path of the first
run's global route, a free-cell return from ``u_slice_3`` to ``free_cell[32]_reg``,
runs along the south strip on 482 um of M2 and 76 um of M4, through six
placement buffers (BUFx3 and BUFx5) and two repair buffers:

.. code-block:: text

   placement place8242  A slew  141.2 arrival  1255.0
   route     place8242  A slew  248.3 arrival  1314.3
   placement slack free_cell[32] 114.7
   route     slack free_cell[32] -24.1
   net into place8242 from place8243 (650,31) to (508,23): guides M2 141 M3 8

Over the 1,955 single-load nets of 100 um or more of that global route,
the estimated wire delay was half the routed one or less for one net in
ten. The estimate is now the mean of M2 and M4 across and of M3 and M5
upright, the layers that carry nine tenths of the top's signal wire:

=================== ============= =========== ============= =====================
Signal estimate     10th pct      Median      90th pct      Load slew, median
                    (est / route) (est/route) (est / route) (est minus route)
=================== ============= =========== ============= =====================
M4 across, M3 up    0.50          0.92        1.24          -12.2 ps
M2 across, M3 up    0.94          1.32        1.96          +33.9 ps
M2, M4 / M3, M5     0.72          1.05        1.48          +0.2 ps
=================== ============= =========== ============= =====================

The global route stage's own repair does not lose the parasitics it
reads back when it only resizes. A repair by Vt swaps alone on the
second run's last route read -18.3 ps on its own view and -17.5 ps with
the same parasitics read again (from -31.2 ps). What moves the figure is
the next route, which routes every net again: in the first run the
second round's repair reported +5.1 ps after 4 Vt swaps and 3 hold
buffers, and the route after it read -24.8 ps. The stage cannot route
only the changed nets (GRT-0183), so its last round is judged only by
that route.

Long nets and long wires
------------------------

The router keeps about 85% of the top's wire on M2 to M4 (final route of the
first run: 24.2%, 11.9% and 13.8% of M2 to M4 in use, 4.3%, 3.3% and 1.5%
of M5 to M7). Its layer assignment takes the lowest layer with room, and
no setting moved the long nets up on a global route of a top placed on the
clocked views of ``slice_route_9``: the resistance-aware mode with 20% or
30% critical nets, and with the flow's layer resistance written into the
tech layers, left the wire per layer within one point; larger adjustments
on M2 to M4 (0.70, 0.60 and 0.50) and adjustments of 0.85 to 0.70 in the
channels stopped the router with GRT-0229 (an edge usage of 65,535); the
other router (``-use_cugr``) left overflow and read -416 ps. Routing the
clock on M6 and M7 only moved the clock arrivals by under 1 ps, since the
router already puts 71% of the clock wire there.

M7 is the only layer that crosses a slice, and the router used 331 um of
it over the slices in all. With M7's 20% adjustment removed that trial
rose to 530 um and its setup from -42.0 to -4.7 ps (TNS -68.2 to
-5.1 ps), without overflow, so M7 now keeps its full capacity. Everything
else still runs round the slices: in that trial ``net7140`` joins two pins
137 um apart straight across a slice row and routes 320 um on M2 and M3
through the channel beside the slice.

The splits of long wires put the buffer half way between the pins and
moved it to the nearest channel edge where that point lay over a slice.
For a net like ``net7140`` that point is off the route, so the buffer's
own input wire detoured too: on the clocked top of ``slice_route_9`` two
rounds of such splits left 149 pins over the slew limit, the worst at the
splits' inputs (up to 1,064 ps). The split now walks the net's global
route guides from the driver to the load and puts the buffer half way
along them. In the global route stage the splits come before
``repair_design`` in each of two rounds of repair and route.

Stages
------

========================== ============ ============ ============
Figure                     top_route_10 First run    Second run
========================== ============ ============ ============
Placement, WNS             +66.8 ps     +94.1 ps     +5.6 ps
Clock tree, WNS            +86.4 ps     +30.3 ps     -224.1 ps
First global route, WNS    -20.7 ps     -45.7 ps     -33.2 ps
Slew misses, round 1       556          746          459
Slew misses, round 2       none         79           42
Global route, WNS          -51.9 ps     -24.8 ps     -32.0 ps
Global route, TNS          -139.6 ps    -59.4 ps     -140.0 ps
Hold at FF                 not read     +1.6 ps      +9.3 ps
Pins over the slew limit   not read     31 (1)       16 (0)
Port registers, early      88.2 ps      51.8 ps      12.1 ps
Port registers, late       26.2 ps      48.0 ps      64.5 ps
Hold buffers, global route 845          651          526
Cells after global route   27,609       25,666       25,361
Overflow                   0            0            0
========================== ============ ============ ============

The slew misses are the pins over the limit on the parasitics read back
at the start of each round of the global route stage, and the pins over
the limit at the end (slice pins in brackets) come from a session that
read the last route's parasitics. The port registers' spread is given
from the mean arrival on those parasitics, against 58.8 ps.
``top_route_10`` was on the views of ``slice_route_9``, a smaller slice,
at 8 threads, and its first route ran with M7 at a 20% adjustment.

.. code-block:: text

   qm_top global_route: round 1: route's parasitics read back: setup WNS -32.1 ps, hold WNS -57.9 ps, 459 pins over their slew limit
   qm_top global_route: 281 long wires split, 281 half way along their route, the worst: place7738/A (1202.6 ps, 144.8 um), ...
   qm_top global_route: round 1: routed again: setup WNS -26.2 ps
   qm_top global_route: round 2: route's parasitics read back: setup WNS -25.1 ps, hold WNS 9.5 ps, 42 pins over their slew limit
   qm_top global_route: round 2: routed again: setup WNS -32.0 ps
   qm_top global_route: port registers: 536 from 959.8 to 1036.4 ps, mean 971.9 ps, so 12.1 ps early and 64.5 ps late at most
   qm_top global_route: cells 25361, flops 3835, utilization 76.4%, SLVT 0.5%, WNS -32.0 ps, TNS -140.0 ps

The new estimate makes placement and the clock tree stage read long nets
as slow as they route, so they read far worse than before (+5.6 and
-224.1 ps), while the first global route of the second run read better
than that of the first (-33.2 against -45.7 ps). The clock tree stage's
figure comes after the legalization of 2,389 hold buffers and 353 slew
buffers, which moved cells by up to 71 um and stretched repair buffer
chains on the lanes (the worst, into ``lane_deq_credit_reg`` of lane 3,
reads 195 to 306 ps of slew at the BUFx16f repeaters along it). On the
second run's own route the estimate came out at 0.72 or more of the
routed wire delay for nine nets in ten (median 1.08), against 0.50
(median 0.87) with the old one.

At the end of global routing the second run is better on slew (16 pins
over the limit, no slice pin, against 31 and one at 418.9 ps) and on hold
at FF (+9.3 against +1.6 ps), and worse on setup (-32.0 against -24.8 ps,
TNS -140.0 against -59.4 ps). The worst paths of both runs end at
free-cell registers in the west strip and cell pointer registers in the east
strip. The change is kept because the repairs before the route and the
routed passes time the nets that they change on this estimate, and the old
one read a tenth of the long nets at half their delay or less. The port
registers of the second run stand within 12.1 ps of the mean except one
leaf of 12 registers in the north-east corner (``clknet_leaf_274``,
1,032 ps, 64.5 ps late); in the first run the same corner's leaves were the
latest too (up to 1,042 ps). The clock trim only lifts early leaves, and
in the second run it lifted 5 of 49.

.. image:: top_gr_11.png
   :width: 640

What is open
------------

- No detailed route was run, so neither the routed passes' estimate nor
  their splits along the route were seen on an extraction. Whether the
  routed passes now converge is open.
- Global route parasitics are not the extraction's. On ``top_route_8``
  the port registers spread from 888 to 1018 ps routed and from 912 to
  942 ps on global route parasitics, so the port skew row stays open
  until a routed extraction shows it. On global route parasitics one leaf
  of the north-east corner stands 64.5 ps late.
- The clock tree stage's repair legalizes about 2,400 to 2,900 hold
  buffers and moves cells by up to 71 um, which the stage's own figure
  does not survive (-224.1 ps in the second run). The global route stage
  repairs it, but the clock tree stage is no longer a useful gate.
- The long nets still lie on M2 to M4 (about 84% of the global route in
  both runs). The estimate now follows them there, and the splits buffer
  them, but their resistance is not lower.
- IR drop was not checked.
- The comparisons of router settings and of the split (the trial
  figures above) were made in a scratch folder on a top placed on the
  clocked views of ``slice_route_9``, not on this slice.

Trial detailed route
--------------------

The second run's global route database was routed in detail with ``make
THREADS=4 eco-top`` in the same worktree (11:15 to 12:35), with 0
violations. On the routed extraction setup read -90.4 ps (TNS -380.7 ps)
and hold -37.1 ps, against -32.0 ps at the end of the global route stage,
so the estimates still miss the routed wires by about 60 ps. The Vt swap
stage took setup to +1.1 ps (298 hold, 40 setup and 111 slew swaps) and
left 100 pins over their slew limit and 109 hold endpoints below its
6 ps margin. The first routed pass then split 96 long wires along their
route and stopped in its setup repair:

.. code-block:: text

   qm_top eco: before repair: setup WNS -90.4 ps, hold WNS -37.1 ps
   qm_top eco: 298 hold, 40 setup and 111 slew swaps, 100 pins still over their slew limit
   qm_top eco_route: 96 long wires split, 96 half way along their route, the worst: place10251/A (519.3 ps, 212.1 um)
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco_route.tcl, 179 GRT-0703

The repair timed a net that the split had just made against the global
route, which holds no segment for it. make deleted ``6_eco.odb``; the
routed database ``5_route.odb`` of the trial is kept in the trial's build
folder. The routed passes therefore have not run on this top, and whether
they converge is still open.
