qm_top global route: the repair no longer calls the router
==========================================================

The top was placed, clock-tree built, trimmed and globally routed at 4
threads in a scratch worktree at commit 01731b4 on the clocked views of the
slice flow of commit 6b538fe (``slice_route_9``), with the floorplan of
d370631 (core 831.17 x 331.29 um) and the clock tree stage of 9bc1a97. Its
first try stopped in the global route stage's repair: the router, called by
the repair to route a net it had just changed, ended the stage with

.. code-block:: text

   [ERROR GRT-0183] Net net13516: heap underflow during 3D maze routing.

``net13516`` ran from a long-wire buffer in the channel between u_slice_0
and u_slice_1 round u_slice_1 to a buffer in the next channel. Routing
every net again in the same process after the stop failed with GRT-0171,
a new process on the stopped database stopped on another net
(``net7033``, from the north strip over u_slice_5 to a pin of u_slice_1),
and turning the resistance-aware mode off for the repair's own updates
stopped on ``net13516`` again. Only a route without the resistance-aware
mode got through its repair, at -295.9 ps before it.

The stage now reads the first route's parasitics back from SPEF over
placement estimates before the repair, so the repair times every unchanged
net on its routed parasitics, estimates the nets it changes from
placement, and never calls the router; every net is then routed again.
The run used a copy of the stage script that differed from the one of
commit 67fc6ef only in its file names, the text of its notes and a lookup
of the SPEF file of each corner, which the committed script names
directly.

========================================= ================ ================ ================
Figure                                    Repair on routes Repair on        Routes read back
                                          (stopped)        placement alone  (committed)
========================================= ================ ================ ================
Setup WNS after the first route (SS)      -52.0 ps         -52.0 ps         -52.0 ps
Slew violations found by the repair       stopped          0                556
Buffers inserted (slew, hold)             stopped          0, 0             542, 1,025
Setup WNS after the second route (SS)     none             -51.7 ps         -39.6 ps
TNS after the second route                none             -214.0 ps        -120.9 ps
Cells                                     none             24,196           25,673
Overflow                                  none             0                0
========================================= ================ ================ ================

The repair on placement estimates alone sees none of the slew that the
routed detours give, which the repair on the read-back parasitics finds at
556 nets, about as many as in ``top_route_9`` (550). The trial also showed:

.. code-block:: text

   qm_top cts: clock wire repair round 1: 16 tree nets with a load over 150 um from the driver
   qm_top cts: clock wire repair round 4: 1 tree nets with a load over 150 um from the driver
   qm_top cts: cells 24086, flops 3835, utilization 76.0%, SLVT 0.4%, WNS 26.3 ps, TNS 0.0 ps
   qm_top global_route: port registers: 536 from 964.8 to 1043.2 ps, mean 993.6 ps, so 28.8 ps early and 49.5 ps late at most
   qm_top global_route: cells 25673, flops 3835, utilization 76.1%, SLVT 0.4%, WNS -39.6 ps, TNS -120.9 ps

One tree net was still over 150 um after the clock tree stage's four
rounds. The port registers spread 78 ps on global route parasitics, more
than the 58.8 ps skew limit allows around the mean. Neither the detailed
route nor the routed passes were run, since the slice's own detailed route
held most of the machine's memory; the slice views of this trial are the
clocked ones, not the routed ones that a release uses.

.. image:: top_gr_10.png
   :width: 640
