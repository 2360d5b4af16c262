qm_top on the views of slice_route_9
====================================

A top release on the hand-off views of the signed-off slice of
``slice_route_9``, started from ``make THREADS=8 SLICE_VIEWS=views
views-top`` at commit 78e230c in the build folder. It is the first top run
with the floorplan of d370631 (die 833.33 x 333.45 um), the clock tree
stage's repeated long-wire repair (9bc1a97) and the global route stage
that reads the first route's parasitics back for its repair (67fc6ef).

Stages
------

========================= ========= ========= ============================================
Stage                     WNS       TNS       Notes
========================= ========= ========= ============================================
Placement                 +66.8 ps  0.0 ps    20,369 cells, 75.9%, 4 chains of 958 flops
Clock tree                +86.4 ps  0.0 ps    24,049 cells; 0 tree nets over 150 um after round 4
Global route              -51.9 ps  -139.6 ps 27,609 cells, no overflow, 845 hold buffers
Detailed route            --        --        0 violations, 582.2 mm of wire
Routed repair, extraction -80.1 ps  -285.9 ps hold -59.3 ps before the repair
========================= ========= ========= ============================================

.. image:: top_route_10.png
   :width: 640

The clock tree stage needed four rounds of its long-wire repair (15, 6, 1,
then 0 tree nets over 150 um), so the detoured repeater wire behind the
shift-mode hold miss of ``top_route_9`` is gone from this tree.

Global routing
--------------

The first route's parasitics gave -17.2 ps. The repair then fixed 556 slew
violations with 551 buffers, reached +1.9 ps on the 3 setup endpoints, and
inserted 845 hold buffers, whose legalization moved cells by up to 68 um
and added 7% to the placed wire length. The stage's own timing after that,
on the first route's parasitics for unchanged nets and placement estimates
for the rest, read -51.9 ps.

.. code-block:: text

   qm_top global_route: global route done: setup WNS -20.7 ps
   qm_top global_route: first route's parasitics read back: setup WNS -17.2 ps
   [INFO RSZ-0032] Inserted 845 hold buffers.
   max displacement           68.0 u
   qm_top global_route: port registers: 536 from 938.7 to 1053.2 ps, mean 1027.0 ps, so 88.2 ps early and 26.2 ps late at most
   qm_top global_route: cells 27609, flops 3835, utilization 76.2%, SLVT 0.3%, WNS -51.9 ps, TNS -139.6 ps

The port registers spread 114.5 ps on these parasitics, against 78 ps in
the trial ``top_gr_10``: the clock trim lifted 34 of the 50 port register
leaves towards its goal of 1,052.2 ps and left the earliest ones near
934 ps.

Detailed route and routed repair
--------------------------------

The detailed route ended with 0 violations after 1 h 46 min at 8 threads.
On the routed extraction the first repair pass (Vt swaps and sizing) took
setup from -80.1 to -13.2 ps with 433 hold, 19 setup and 321 slew swaps,
and left 307 pins over their slew limit, mostly slice pins at the end of
long top wires. The first routed pass then split 292 long wires (the worst
u_slice_2/cfg_data[1] at 1,104.6 ps of slew over 141.8 um), repaired hold
from -193.3 ps with 1,084 hold buffers, read +1.5 ps setup and +10.0 ps
hold on its estimates, and started its ECO route.

The ECO route of the first pass took 1 h 14 min, from 19,892 violations
after its first iteration to 0. On the new extraction the second pass
started at -93.1 ps setup and +1.7 ps hold, split 143 more wires (the
worst behind buffers that the first pass had placed in the south strip,
up to 943.8 ps of slew), upsized 5 drivers, and read +11.6 ps setup and
+10.0 ps hold on its estimates before its own ECO route:

.. code-block:: text

   qm_top eco_route: pass 1 before repair: setup WNS -13.2 ps, hold WNS -193.3 ps
   qm_top eco_route: 292 long wires split
   [INFO RSZ-0032] Inserted 1084 hold buffers.
   qm_top eco_route: pass 1 after repair: setup WNS 1.5 ps, hold WNS 10.0 ps
   qm_top eco_route: detailed route done with 0 violations
   qm_top eco_route: pass 2 before repair: setup WNS -93.1 ps, hold WNS 1.7 ps
   qm_top eco_route: 2 pins over their slew limit after the splits and the upsizing
   qm_top eco_route: pass 2 after repair: setup WNS 11.6 ps, hold WNS 10.0 ps

The second pass's ECO route ended with 0 violations after 1 h 9 min. The
last Vt swap pass, on the extraction after it, found the second pass had
made things worse and could not recover them with swaps alone:

.. code-block:: text

   qm_top eco: cells 29595, flops 3835, utilization 76.3%, SLVT 0.6%, WNS -121.2 ps, TNS -532.7 ps
   qm_top eco: before repair: setup WNS -121.2 ps, hold WNS -76.8 ps
   qm_top eco: min pass 4: 244 endpoints below 6.0 ps
   qm_top eco: max pass 3: 7 endpoints below 0.0 ps
   qm_top eco: 240 hold, 69 setup and 99 slew swaps, 113 pins still over their slew limit

Each routed pass read 80 to 130 ps worse on the next extraction than on its
own estimates, and the splits of the second pass landed behind buffers
that the first pass had placed, so the passes do not converge on this
placement. The paths behind the figures above were not read before the
landing.

Open
----

The final stage and views were starting when the work of this session was
landed, and the top's sign-off was not run, so the released top is still
``top_route_8b``. The routed repair does not converge here: the next step
is to read the worst setup and hold paths of the last extraction and the
wires the two passes split, before any further routed run. The port
registers' spread (114.5 ps after global routing) points to the port skew
row staying open.
