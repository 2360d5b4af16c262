qm_slice area recovery on the routed slice
==========================================

The routed slice of ``slice_route_4c`` stands at 52.52% utilization, just
over the project check's window of 51.5% to 52.5% around the plan's 52%,
and its sign-off run ``so_slice_3`` stays OPEN only because the fault that
the outline check must catch finds that check failing already. The hold
repairs of the clock tree and global route stages placed 6,951 hold
buffers; on the routed parasitics many of them are no longer needed.

``flow/qm_slice/eco_route.tcl`` ranks the hold buffers that lie on no path
from an input or to an output (799 cells lie on such paths; their hold
buffers stay, since the top's hold budgets rest on the slice's timing
views) by the hold slack that each would leave, worst of SS and FF on the
extracted parasitics, takes out one at a time each that leaves the flow's
10 ps margin, drops the wires of the joined nets, routes them again
globally and then in detail. Both attempts ran on a copy of the eco
stage's database in a scratch folder.

First attempt
-------------

``remove_buffers`` inside an incremental global route stopped at once:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

With the buffers taken out before the incremental route was started, and
each joined net touched once it had started:

.. code-block:: text

   qm_slice eco_route: 543 inner hold buffers would leave 10.0 ps of hold slack
   qm_slice eco_route: removed 438 hold buffers, 31.93 um2
   qm_slice eco_route: 438 joined nets routed globally
   [INFO DRT-0199]   Number of violations = 3066.
   Metal Spacing     1207   1595      0     17      0      3      0      0
   [INFO DRT-0199]   Number of violations = 2797.
   Metal Spacing     1207   1585      2
   [ERROR DRT-1231] Pin u_queue_state.occupancy\[248\]_reg/SE does not have access point

The 438 buffers are 31.93 um2, which would bring the slice to about 52.39%.
The detailed route took 35 minutes for its first pass and 33 for its
second at 8 threads and 30 GB, kept 1,207 spacing violations on M1 (which
carries no signal wire) and about 1,590 on M2 through both, and then
stopped with DRT-1231 on a pin of a net that the step had not touched.
About six violations for each removed buffer that no pass could move
point at shapes that the router does not own. The likely cause, not
verified, is wire left behind on the net that ``remove_buffers`` deletes,
since only the joined net's wire was dropped.

Second attempt
--------------

The step then dropped the wires of both nets of each buffer before taking
it out, and routed in detail at 6 threads, pinned in the script, since 8
threads took 30 GB beside the top's runs. It took out the same 438
buffers, and the first pass of the detailed route showed the same counts
as the first attempt (1,132 violations at 30%, 40% and 50% of the pass),
so the leftover wire was not the cause. The run was stopped by hand after
22 minutes, to give the top's runs the cores.

A third run took the same steps on the unchanged eco database, with no
buffer taken out, at 6 threads. Its first pass showed 1,015 violations at
30% and at 40%, against 1,132 with the removal, so most of the violations
come with any detailed route of the routed slice in a new session, not with
the removal. That run was stopped by hand after 26 minutes.

Not adopted: the Makefile does not call the step, and the slice stays as
``slice_route_4c`` at 52.52%. A later attempt has to route the slice's
changed nets without a fresh detailed route of the whole slice, or route
the whole slice again from its guides.
