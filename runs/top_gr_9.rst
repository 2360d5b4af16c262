qm_top to global route with the slice pins' slew limits (trial)
================================================================

A trial of the top's new steps as far as global routing, at 4 threads in a
scratch worktree, on the flow of commit 94f0c08 and the slice views of
``slice_route_6`` with the kit's 320 ps slew limit on every pin (the
regular expression of flow/views.tcl, commit 40d2d5c, applied to those
views). Synthesis was that of ``top_route_8``.

Inputs that changed against ``top_route_8``:

- the slice views carry the slew limit, so placement, the clock tree stage
  and global routing repair the slew at the slice pins (257 pins over it
  on ``top_route_8``'s database);
- an M7 pair beside each slice's west edge and in the east strip;
- the clock trim lifts the lane port registers' leaves on global route
  parasitics.

.. code-block:: text

   qm_top floorplan: M7 pairs beside the slice edges at x = 10.148 215.588 421.028 626.468 828.300 um
   qm_top place: cells 20359, flops 3835, utilization 76.0%, SLVT 0.0%, WNS 103.5 ps, TNS 0.0 ps
   qm_top cts: register tree: 156 pad buffers, port registers now 832.7 to 860.0 ps, register median 848.8 ps
   qm_top cts: cells 24241, flops 3835, utilization 76.1%, SLVT 0.2%, WNS 16.4 ps, TNS 0.0 ps
   qm_top clock_trim: slice clock goal 734.7 ps (register median 1010.4 ps)
   qm_top clock_trim: port registers: 536 from 947.3 to 1086.2 ps, mean 1009.8 ps, goal 1086.0 ps
   qm_top clock_trim: port register leaves: 39 of 49 trimmed towards 1086.0 ps with 113 delay buffers
   qm_top global_route: global route done: setup WNS -29.1 ps
   qm_top global_route: port registers: 536 from 994.9 to 1088.3 ps, mean 1067.3 ps, so 72.3 ps early and 21.0 ps late at most
   qm_top global_route: cells 26841, flops 3835, utilization 76.3%, SLVT 0.2%, WNS -3.4 ps, TNS -5.5 ps

Global routing had no overflow; hold at the stage's end was +11.4 ps at SS
and +4.4 ps at FF, and the slice clock pins stood within 736.7 ps
-15.2/+11.1 ps of their goal.

What it showed:

- The register median read 848.8 ps on the clock tree stage's placement
  estimates (clock wires as M7) and 1,010.4 ps on the first global route.
  The clock layers are M4 to M7, and M4 and M5 have 54 to 62% more
  resistance per um than M7; the layers of the routed clock nets were not
  read in this trial.
- The port registers spread over 139 ps on global route parasitics
  before the trim and 93 ps after it, with 72.3 ps on the early side:
  some leaves were held back by the six-buffer cap or by the setup slack
  of the paths they launch.
- The global route's usage is 24.4% on M2, 12.9% on M3, 14.5% on M4 and
  3.9%, 3.3% and 1.9% on M5 to M7: the long top nets stay on the layers
  with the most resistance although the upper ones are nearly empty.

.. image:: top_gr_9.png
   :width: 720

The trial stopped at global routing. The release run of this session
(``top_route_9``) starts from the committed flow on the same slice with
views written by flow/views.tcl.
