qm_slice routed repair with the macro margin
============================================

Sign-off run ``so_slice_1`` left 27.7 ps of setup slack on one path out of
the head table (to ``u_link_arbiter.deq_bypass_q[109]_reg/D``), against the
40 ps that the specification keeps on every path into or out of a macro.
The placement and clock tree repairs reach that margin by derating the
macros' delays and checks (``repair_round``), but the routed repair stage
swapped Vt only to zero slack.

The routed repair stage now runs its setup swaps a second time under the
same macro derates, from ``flow/qm_slice/eco_routed.tcl``. Only the eco,
final and views stages of ``slice_route_4`` ran again; placement and
routing are unchanged.

.. code-block:: text

   qm_slice eco: max pass 1: 1 endpoints below 0.0 ps
   qm_slice eco: max pass 2: 0 endpoints below 0.0 ps
   qm_slice eco: 7 hold, 2 setup and 1 slew swaps, 0 pins still over their slew limit
   qm_slice final: cells 76879, flops 12604, utilization 52.5%, SLVT 0.5%, WNS 11.5 ps, TNS 0.0 ps

The project's macro margin check, on the netlist and SS parasitics of the
full sign-off run ``so_slice_3``:

.. code-block:: text

   macro_margin: u_head_table.u_macro: 61.7 ps in from u_link_arbiter.deq_hit_q[2]_reg/QN, 40.3 ps out to u_link_arbiter.deq_bypass_q[108]_reg/D
   PASS macro_margin 40.3 ps out of u_head_table.u_macro to u_link_arbiter.deq_bypass_q[108]_reg/D (at least 40.0 ps, extracted parasitics)

``so_slice_3`` ran every check in the func, shift and bist modes at the
slow and fast corners and recorded the slice's figures in
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN qm_slice (not signed off): 28 passed; open: faults; not applicable: frozen, antenna, rebuilt, levels, record

================================ ============= =============
Figure                           so_slice_2    so_slice_3
================================ ============= =============
worst macro side (SS)            27.7 ps       40.3 ps
setup WNS (SS, sign-off)         +11.5 ps      +11.5 ps
hold WNS (FF, sign-off)          +5.6 ps       +5.6 ps
checks passed                    27            28
================================ ============= =============

The faults check stays open, because the outline check that its
``square_slice`` fault must make fail already fails on the clean slice
(52.52% utilization against the window of 51.5% to 52.5%). The margin of
40.3 ps is 0.3 ps above the target, so flat timing across both levels
must confirm it at every slice position.
