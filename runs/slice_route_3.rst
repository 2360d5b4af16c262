qm_slice routed to GDS
======================

The slice of ``slice_cts_3`` was routed with ``make route-slice`` (global
route and repair, then detailed route, 8 threads) and finished with
``make views-slice`` (fill, extraction, GDS and the hand-off views, each
timing view in a session of its own).

Global routing had no overflow after five extra iterations, with the new
layer reservations, and moved demand off M2 and M3:

.. code-block:: text

   M2   255003   165074   64.73%   0 / 0 / 0
   M3   567159   284580   50.18%   0 / 0 / 0
   M4   639663   314620   49.19%   0 / 0 / 0
   M5   712052   105351   14.80%   0 / 0 / 0
   M6   481965   136661   28.35%   0 / 0 / 0
   qm_slice global_route: cells 71332, flops 12604, utilization 50.9%, SLVT 0.5%, WNS 0.1 ps, TNS 0.0 ps

Detailed routing converged in seven passes, against the stopped third pass
of ``slice_route_1``:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21571.
   [INFO DRT-0199]   Number of violations = 2564.
   [INFO DRT-0199]   Number of violations = 1805.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   qm_slice route: detailed route done with 0 violations

The first pass took 39 minutes and the whole detailed route about two and
a half hours, with 27 GB at its peak, while other runs shared the machine.

The first final stage wrote a netlist in which each ``scan_out`` port was
driven twice, by the stitcher's buffer and by the tie-low cell that the RTL
gave the port, since the stitcher moves the port off the tie's net but
leaves the tie. The final stage now removes tie cells that drive nothing
(eight, one per chain), and was run again:

.. code-block:: text

   qm_slice final: cells 71324, flops 12604, utilization 50.9%, SLVT 0.5%, WNS 7.4 ps, TNS 0.0 ps

==================== ============== ================
Figure               slice_route_1  slice_route_3
==================== ============== ================
RTL                  1c4b4a2        commit of this record
cells                63,949         71,324
utilization          50.7%          50.9%
setup WNS (SS)       -0.2 ps (GRT)  +7.4 ps (extracted)
hold WNS (FF)        0.0 ps (GRT)   -7.6 ps (extracted)
overflow             0              0
router violations    2,242, stopped 0
die                  190.08 x       197.424 x 132.300 um
                     127.44 um
==================== ============== ================

The timing figures are the flow's own report on its extraction with the
SRAMs' typical-only views, so they are estimates. Hold at FF misses by
7.6 ps after extraction and needs a repair round on the routed database.
No sign-off run, macro margin check or DRC has been run on this database
yet.

.. image:: slice_route_3.png
   :width: 480
