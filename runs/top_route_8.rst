qm_top rebuilt on the slice of slice_route_6, through global routing
=====================================================================

The second half of the release run: the top rebuilt from synthesis at
8 threads in an empty build folder, on the routed views of
``slice_route_6`` (``SLICE_VIEWS=views``), with its port buffers put at
the top's pins after placement and before the clock tree (762 buffers).
The run was in detailed routing when this record was written, so it has no
routed database, extraction or sign-off.

.. code-block:: text

   qm_top place: cells 20056, flops 3835, utilization 76.0%, SLVT 0.0%, WNS 100.7 ps, TNS 0.0 ps
   qm_top cts: register tree: 140 pad buffers, port registers now 779.5 to 807.3 ps, register median 798.6 ps
   qm_top cts: cells 23400, flops 3835, utilization 76.1%, SLVT 0.2%, WNS 71.9 ps, TNS 0.0 ps
   qm_top clock_trim: slice clock goal 653.3 ps (register median 929.0 ps)
   qm_top global_route: global route done: setup WNS -39.8 ps
   qm_top global_route: cells 24707, flops 3835, utilization 76.2%, SLVT 0.2%, WNS -27.6 ps, TNS -115.9 ps

On the final global route the eight slice clock pins stand between 634.7
and 658.0 ps against the goal of 653.3 ps. The worst endpoints at SS after
the global route stage's repair are station registers and slice pins of the
lanes:

.. code-block:: text

   ptr_queue[33]_reg/D                 -27.56
   u_slice_3/enq_cell[9] (qm_slice)    -21.61
   ptr_queue[1]_reg/D                  -19.53
   hold_wns_SS_ps 9.1
   hold_wns_FF_ps 0.2

================================ ============= =============
Figure, end of global routing    top_route_6   top_route_8
================================ ============= =============
cells                            25,046        24,707
setup WNS (SS)                   -30.0 ps      -27.6 ps
register tree pad buffers        119           140
================================ ============= =============

What was not run: detailed routing, both routed repair passes (among them
the new slew-driver upsizing of the second pass), the final stage, the
views, sign-off and the project's checks on this top. The picture is the
placement density of ``5_global_route.odb``.

.. image:: top_route_8.png
   :width: 720
