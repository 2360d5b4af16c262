qm_slice area recovery before routing (three trials, not adopted)
=================================================================

The routed slice of ``slice_route_6`` is at 52.56% utilization against the
outline check's window of 51.5% to 52.5%. ``flow/qm_slice/area.tcl``
makes inner cells with at least 100 ps of setup slack smaller before
routing (see its header and the implementation flow notes). Each trial ran
in a scratch worktree on a copy of the slice's build folder, at 8 threads.

On the routed slice, before any trial, 1,890 inner cells had 150 ps of
setup slack or more and a smaller cell of their kind (76.5 um2).

.. code-block:: text

   trial 1, inside the global route stage's incremental route, global-route estimates:
   qm_slice global_route: area recovery: 1691 cells made smaller (0 given back at the end), utilization 52.31%, setup WNS -245.1 ps, hold WNS 9.8 ps
   qm_slice global_route: cells 76982, flops 12604, utilization 52.3%, SLVT 0.6%, WNS -242.7 ps, TNS -112985.6 ps
   qm_slice global_route: stopping before detailed routing: overflow 0, WNS -242.7 ps (floor -30.0)

   trial 2, the same place, placement estimates, then a second repair:
   qm_slice global_route: area recovery: 1821 cells made smaller (0 given back at the end), utilization 52.28%, setup WNS -230.3 ps, hold WNS 9.8 ps
   [ERROR EST-0104] inconsistent parasitics state

   trial 3, end of the clock tree stage, placement estimates, whole-slice give-back:
   qm_slice cts: area recovery: floors over the slice -19.5 ps of setup and 9.8 ps of hold
   qm_slice cts: area recovery: 1534 cells made smaller (100 given back at the end), utilization 52.28%, setup WNS -215.6 ps, hold WNS 9.8 ps

In trial 1 the worst paths ran from ``core_reset_q_reg`` through the
reset tree, whose buffers and inverters had all been made their smallest
(``_082760_`` INVx4 to INVx1, driving 25 fF at a 390 ps slew), into the
queue count clock gates' enables. Loaded in a session of its own, each of
those cells read -213.6 ps on its output pin, and changing the same seven
cells by hand on the unchanged database read -142.2 ps at once, so the pin
slack that the step reads is right outside the stage. Inside the stage the
step read every changed cell within its floors. Trial 3 was meant to catch
any such path by the whole slice's worst slack and give back the changed
cells on it; it gave back 100 and still ended at -215.6 ps, so the failing
paths hold cells that the step's list does not name. The cause was not
found. Trial 3's global route was stopped by hand to end the session.

Not adopted: the Makefile does not call the step, and the slice stays as
``slice_route_6``. No picture: no trial produced a database worth drawing.
