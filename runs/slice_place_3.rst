qm_slice placement, repair after legalization
=============================================

This run placed the second RTL of the slice (60,649 cells at synthesis,
12,039 scan flops) with the placement stage changed after
``slice_place_1``. Setup is now repaired once more after
``improve_placement``, and the cells that repair moves are legalized again.
Nothing else changed in the flow or the constraints.

The change keeps nearly all of what the first repair reached:

.. code-block:: text

   qm_slice place: cells 59632, flops 12599, utilization 47.9%, SLVT 0.1%, WNS -3.2 ps, TNS -11.7 ps
   qm_slice place: checks: unconstrained 0 unmatched 0 macros 0 supplies 0 scan 0

Eight endpoints still miss by up to 3.2 ps. They are the enables of the
per-queue clock gates and the dequeue bypass registers of the link
arbiter, the same groups as before, so the remaining misses lie in the RTL
depth of those paths and not in the placement.

========================= ============== ==============
Figure                    slice_place_2  slice_place_3
========================= ============== ==============
placed cells              59,634         59,632
utilization               47.9%          47.9%
SLVT share                0.0%           0.1%
setup WNS (SS)            -47.7 ps       -3.2 ps
setup TNS (SS)            -5,055 ps      -11.7 ps
violating endpoints       548            8
stage run time            9.2 min        9.5 min
========================= ============== ==============

The flow's checks for CI passed: no unconstrained endpoint, no unmatched
name in the constraints, legal macros, every supply pin connected and eight
chains of 1,504 to 1,505 flops. Clocks are still ideal here, so the clock
gates' enables are expected to lose slack once the tree is built.

.. image:: slice_place_3.png
   :width: 480
