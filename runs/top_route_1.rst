qm_top global routing
=====================

The clock tree database of ``top_cts_5`` was routed globally with
``make global-route-top``. The routing itself had no overflow and used a
tenth of the resources on M2 to M7:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          9891611       1009236           10.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 621297 um

On the global-route parasitics the setup slack fell from +35.8 ps to
-272.3 ps, with 89 failing endpoints. The worst are the west station
registers that take the ``free_cell`` outputs of the far slices:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -272.282 | -1500.6 | -5379.6 | 89 | free_cell\[32\]_reg/D

The stage then stopped inside the first setup repair, while the router
updated the nets that the repair had changed:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1091, 366) usage=65535 limit=3300

A usage of 65,535 on one edge is a wrapped counter in the router's
incremental update, not congestion, since the same edge had no overflow a
step before. No database was written.

Cause and trial
---------------

The lane wires from the slices of columns 2 and 3 to the west station run
420 to 620 um along the south and north strips. Placement estimated them
on the mean of M3 and M4, and at placement the west station had 169 ps to
spare. Global routing put them on its own layers, and against placement
the worst of these paths lost about 440 ps.

To get past the crash, a copy of the global routing stage was run that
repairs on the first route and then routes again from scratch instead of
incrementally. Its setup repair resized and swapped cells but inserted no
buffer and stopped at -104.1 ps, hold repair added only 57 buffers, and
the second route, again without overflow, left the stage below its floor:

.. code-block:: text

   final | 72 | 340 | 0 | 0 | 14 | -0.0% | -104.092 | -1364.0 | -414.3 | 8 | free_cell\[70\]_reg/D
   qm_top global_route: stopping before detailed routing: overflow 0, WNS -142.3 ps (floor -30.0)
   ptr_queue[29]_reg/D (SDFHx1_ASAP7_75t_L) 1965.90 2108.15 -142.25 (VIOLATED)
   free_cell[78]_reg/D (SDFHx1_ASAP7_75t_L) 2062.73 2192.16 -129.43 (VIOLATED)
   u_slice_3/enq_cell[1] (qm_slice)     1894.04 1945.55  -51.51 (VIOLATED)

================== ============= =============== ===============
Figure             top_cts_5     route, before   trial, after
                                 repair          second route
================== ============= =============== ===============
setup WNS (SS)     +35.8 ps      -272.3 ps       -142.3 ps
setup TNS (SS)     0 ps          -5,379.6 ps     -705.8 ps
hold WNS (FF)      +9.5 ps       not reached     -30.9 ps
overflow           n/a           0               0
cells              25,448        not reached     27,401
================== ============= =============== ===============

The ten worst paths all run along a strip between a station and a slice
of the far columns: ``ptr_`` from the west columns to the east station,
``free_cell`` from the east columns to the west station, and the west
station's ``enq_`` outputs into slice 3.

The lane wires from the far columns need a repair that buffers them on
the routed layers, or a placement estimate closer to the routed one.
Neither was tried. Detailed routing was not started.
