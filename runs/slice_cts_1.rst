qm_slice clock tree, first build
================================

The clock tree was built on the database of ``slice_place_3`` with
``make cts-slice``. The six macro clock pins are taken off the clock net
before the tree is built and are then driven by a buffer of their own,
placed beside the macro and fed from the branch of the nearest ungated
register's leaf. The constraints are read again once the tree exists, so
that the port delays count from the mean register arrival, and setup and
then hold are repaired at SS and FF.

Setup and hold close on placement parasitics:

.. code-block:: text

   final | 1 | 302 | 7 | 0 | 6 | +0.0% |  0.311 | -885.9 | 0.0 | 0 | u_link_arbiter.deq_bypass_q\[9\]_reg/D
   [INFO RSZ-0046] Found 1509 endpoints with hold violations.
   final | 0 | 1770 | 0 | +1.1% | 0.023 | 0.000 | u_store.g_entry[92].head_entry[20]_reg/SI
   qm_slice cts: cells 63738, flops 12599, utilization 50.7%, SLVT 0.4%, WNS 0.3 ps, TNS 0.0 ps

Cause
-----

The tree is slow and unbalanced. The tree builder puts the 560 clock gates
on a tree of their own and the 3,463 ungated registers on another:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 560 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3463 sinks.
    167.36         network latency u_free_list.bitmap[603]_reg/CLK
            412.23 network latency u_head_table.u_macro/rclk
            244.86 skew

The gates are reached at about 209 ps and their registers at 167 to 390 ps,
while the ungated registers end at up to 389 ps. The macros, hung on a
branch beside an ungated leaf, arrive last at 412 to 434 ps. With the
clock that late at the macros, the paths out of the link banks lose what
the paths into the tables gain:

============================ =============
Macro path group             Worst slack
============================ =============
into the macros              +36.9 ps
out of the macros            +0.3 ps
============================ =============

Both miss the specification's margin of 40 ps, which sets the next change.
Each macro's clock is to be moved to the branch that splits its two
slacks evenly, since the paths out of a macro want it early and the paths
into it want it late. The gate tree also needs to be balanced with the
register tree, or the hold buffers (1,770 here) grow with every round.

=================== ==============
Figure              slice_cts_1
=================== ==============
cells               63,738
utilization         50.7%
setup WNS (SS)      +0.3 ps
setup TNS (SS)      0 ps
hold WNS (FF)       0.0 ps
hold WNS (SS)       +7.8 ps
hold buffers        1,770
register latency    167 to 389 ps
macro latency       412 to 434 ps
stage run time      5.6 min
=================== ==============

Clock slew at the pins was not checked against the ASAP7 limit of 60 ps at
TT, and the figures rest on placement parasitics.

.. image:: slice_cts_1.png
   :width: 480
