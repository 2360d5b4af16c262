qm_top clock tree: the long tree wires repaired until none is left
==================================================================

On ``top_route_9``'s routed extraction a clock branch stood about 150 ps
late at FF behind a detoured tree repeater wire, and the clock tree stage's
own database already held 13 tree nets with a load more than 150 um from
its driver (up to 224.0 um), in spite of ``repair_clock_nets
-max_wire_length 150``. The repair puts its repeaters along the wire, also
over the slices, and legalizing moves them out to the channels, which
stretches the wires again.

The clock tree stage now repeats the repair and the legalization until no
tree net has a load more than 150 um from its driver, at most four rounds.
The stage was run on ``top_route_9``'s placement and slice views in a
scratch worktree at 6 threads, against that run's own clock tree stage:

.. code-block:: text

   qm_top cts: clock wire repair round 1: 13 tree nets with a load over 150 um from the driver
   qm_top cts: clock wire repair round 2: 6 tree nets with a load over 150 um from the driver
   qm_top cts: clock wire repair round 3: 1 tree nets with a load over 150 um from the driver
   qm_top cts: clock wire repair round 4: 0 tree nets with a load over 150 um from the driver

================================== ================ ================
Figure                             top_route_9      top_cts_3
================================== ================ ================
Tree nets with a load over 150 um  13               0
Tree nets with a load over 120 um  23               20
Port registers before padding      688.6-846.7 ps   688.6-830.2 ps
Pad buffers, register tree         156              137
Register median after padding      848.8 ps         831.3 ps
Delay buffers at the register root 5                3
Cells after the stage              24,241           23,837
Setup WNS after the stage (SS)     +16.4 ps         +44.9 ps
================================== ================ ================

Arrivals are at SS on placement estimates. The clock trim, global route,
detailed route and extraction were not run, so whether the routed clock
branches now follow the estimates is not yet known.
