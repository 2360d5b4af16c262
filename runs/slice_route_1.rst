qm_slice routing, first attempt
===============================

The slice of ``slice_cts_1`` was routed with ``make route-slice`` on M2 to
M6, clocks on M4 to M6, with the global router's layer adjustments of 0.50
on M2, 0.35 on M3, 0.25 on M4 and 0.20 on M5 and M6. Setup and hold were
repaired again on global-route parasitics before detailed routing.

Global routing has no overflow, and the repair closes setup and hold:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              358348        204800           57.15%             0 /  0 /  0
   M3              637830        278148           43.61%             0 /  0 /  0
   M4              589671        210770           35.74%             0 /  0 /  0
   M5              591820         50594            8.55%             0 /  0 /  0
   M6              444548         57033           12.83%             0 /  0 /  0
   Total          2622217        801345           30.56%             0 /  0 /  0
   qm_slice route: cells 63949, flops 12599, utilization 50.7%, SLVT 0.7%, WNS -0.2 ps, TNS -0.3 ps

The estimated congestion (below) is fairly even over the core, and
highest in the middle of the core above the macro row.

Detailed routing
----------------

The detailed router started because there was no overflow and the setup
WNS was above the flow's floor of -30 ps. It is slow at this size:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21825.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 2689.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 40% with 2242 violations.
       elapsed time = 00:17:04, memory = 25787.47 (MB).

The first pass took 36 minutes and the first repair pass 57, with 26 GB of
memory, while a second OpenROAD run shared the machine for most of the
time. The run was stopped two hours into detailed routing, 40% through the
second repair pass, so there is no routed database, GDS or set of hand-off
views of the real slice yet. The final and views stages were tried on a
small test design of 15,000 cells in the build folder, which routed with
no violation, streamed a GDS with every cell's layout and wrote all views.

M2 carries 57% of its capacity and M5 only 9%, so the next attempt moves
demand up with a smaller adjustment on M5 and M6. The router's own report
of where the violations lie is written only at its end, so their layers
were not seen.

==================== ==================
Figure               slice_route_1
==================== ==================
cells                63,949
utilization          50.7%
setup WNS (SS, GRT)  -0.2 ps
setup TNS (SS, GRT)  -0.3 ps
hold WNS (FF, GRT)   0.0 ps
overflow             0
wire length (GRT)    592,389 um
DRC after pass 0     21,825
DRC after pass 1     2,689
DRC in pass 2        2,242 at 40%, stopped
detailed route time  2 h, not finished
==================== ==================

.. image:: slice_route_1.png
   :width: 480
