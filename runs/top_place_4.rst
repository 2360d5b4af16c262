qm_top placement on the clocked slice's views
=============================================

This run placed the top as in ``top_place_3``, but on the views written
from the slice's clock tree database (``make clocked-slice``). Their clock
pin has 20 fF instead of 2.96 pF, and each arc of the slice now carries the
slice's insertion delay:

.. code-block:: text

   capacitance : 19.9779;
   timing_type : min_clock_tree_path;   values("257.78284");
   timing_type : max_clock_tree_path;   values("345.64359");

Cause
-----

Setup repair started from a worse slack than on the placed slice's views,
and the run was stopped after the first repair to leave the machine to the
slice's detailed routing:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -1025.623 | -126794.6 | -292051.3 | 1174 | u_drop_counters.gen_bank\[5\].u_bank.count...
   final | 161 | 2495 | 198 | 2 | 158 | +0.0% | -601.646 | -52085.7 | -115795.3 | 837 | u_drop_counters.gen_bank\[5\].u_bank.count...

While the top's clock is ideal, every path out of a slice starts up to
371 ps late, since the views add the slice's tree, and nothing yet gives
the slice's clock pin the earlier arrival that the plan assigns it. Before
the top's tree is built, the flow has to set that early arrival on the
slice clock pins (their mean insertion delay, negative), and the tree
builder has to realize it. The drop counter carry, the worst endpoint of
``top_place_3``, is still the worst here.

================== ============ ============
Figure             top_place_3  top_place_4
================== ============ ============
slice views        placed       clocked
slice clock pin    2,958 fF     20 fF
WNS before repair  not kept     -1,025.6 ps
WNS after repair   -631.5 ps    -601.6 ps (before legalization)
violating ends     not kept     837
================== ============ ============

The run wrote no database, and its floorplan replaced the one of
``top_place_3``, so the top's stages start again from placement.
