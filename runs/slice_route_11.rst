qm_slice: the slice with the allocator mend and the occupancy gate
=================================================================

The slice's RTL changed twice more after ``slice_route_10`` (commit
c26aa13). The free list now leaves the bank that ended a round out of the
next choice also while allocation pauses (``runs/bench_15.rst``). The
occupancy clock gates of the queue state open on every queue whose link
word a walk holds, and the walk's decrement only selects the next count on
the flops' data inputs. In ``slice_route_10`` the decrement drove the gates'
enables, the path that ended the global route repair at -18.3 ps on eight
of them.

All stages ran with ``make THREADS=8 views-slice`` in the main checkout's
build folder, beside a top trial and bench runs at 4 threads.

Growth allowance
----------------

The first start, at the growth of 1.100, synthesized to 10,051 um2 (9,871
in ``slice_route_10``) and placed 80,462 cells at 50.1% (49.1% before).
The clock tree stage has added about 2.5 points in every run since the
chains are ordered by leaf, which would leave about 52.6%, above the
outline check's window of 51.5% to 52.5%. The run was stopped after
placement, and the allowance is now 1.115 (commit 54f8a95):

.. code-block:: text

   qm_slice floorplan: cells 10934 um2, 12672 flops, macros 1966 um2, core 202.07 x 134.73 um
   qm_slice place: cells 80147, flops 12672, utilization 49.4%, SLVT 2.6%, WNS -1.9 ps, TNS -4.9 ps
   qm_slice cts: cells 84424, flops 12672, utilization 51.9%, SLVT 4.1%, WNS 0.4 ps, TNS 0.0 ps
   qm_slice global_route: cells 84597, flops 12672, utilization 51.9%, SLVT 4.9%, WNS -0.9 ps, TNS -2.5 ps

Stages
------

========================= ============== ============== ==============
Figure                    slice_route_10 slice_route_11 Change
                          (78b9761)      (54f8a95)
========================= ============== ============== ==============
Growth allowance          1.100          1.115
Core                      199.69 x       202.07 x
                          133.11 um      134.73 um
Placed cells              75,182         80,147         +4,965
Placement utilization     49.1%          49.4%
Clock tree hold buffers   1,639          1,889
After the clock tree      51.6%, -2.0 ps 51.9%, +0.4 ps
Global route wire         781.7 mm       807.1 mm
Global route overflow     0              0
After global route repair -18.3 ps,      -0.9 ps,
                          TNS -65.3 ps   TNS -2.5 ps
========================= ============== ============== ==============

The global route stage's repair started at -34.6 ps on 822 endpoints, the
worst a write-buffer slot gate of link bank 0, and ended with six endpoints
below zero, the worst an occupancy flop's data input:

.. code-block:: text

   0*  |  0 |   0 |  0 | 0 |  0 | +0.0% | -34.639 | -2243.3 | -8387.3 | 822 | u_link_arbiter.g_bank\[0\].u_buffer.g_slot\[7\].u_gate.u_icg/ENA
   final | 11 | 756 | 63 | 3 | 98 | +0.1% |  -0.296 |  -926.3 |    -0.9 |   6 | u_queue_state.occupancy\[820\]_reg/D
   [INFO RSZ-0032] Inserted 118 hold buffers.
   Total          2857764       1096616           38.37%             0 /  0 /  0

The detailed route started at 09:56 and ended at 12:34 with 0 violations
(2 h 34 min at 8 threads, 29.6 GB at its peak, beside a top detailed route
at 4 threads), from 23,838 violations after its first iteration and 3,467
and 2,472 after the next two:

.. code-block:: text

   qm_slice route: detailed route done with 0 violations
   [INFO DRT-0267] cpu time = 19:13:27, elapsed time = 02:34:18, memory = 24651.43 (MB), peak = 29606.22 (MB)

Routed repair and final
-----------------------

On the routed extraction setup read +13.0 ps and hold +4.4 ps, and the
Vt swap stage needed 4 hold and 10 setup swaps (no slew swap, no pin over
its limit). The final database:

.. code-block:: text

   qm_slice eco: before repair: setup WNS 13.0 ps, hold WNS 4.4 ps
   qm_slice eco: 4 hold, 10 setup and 0 slew swaps, 0 pins still over their slew limit
   die_um 204.228 x 136.890
   utilization_pct 51.9
   cells 84597
   slvt_pct 4.9
   setup_wns_ps 13.0
   hold_wns_SS_ps 23.6
   hold_wns_FF_ps 6.2

The routed wire is 634.2 mm with 1,000,360 vias. The worst setup path runs
from ``deq_request_valid_reg`` into the head update store's snapshot
(+13.0 ps); the walk's decrement into the occupancy flops is at +21.4 ps.
The views were written at 12:49. The picture is the placement density of
``final.odb``, with the six macros along the west half of the south edge:

.. image:: slice_route_11.png
   :width: 480

Sign-off
--------

``signoff run signoff/qm_slice.toml`` on this database (``so_slice_6``, at
commit 0606f52) passed 29 checks and failed record only, whose figures were
those of the slice of ``slice_route_9``:

.. code-block:: text

   FAIL  record       14 of 19 items passed, 0 s
           fail cell_area_um2: 12068, recorded as 10896 (within 218)
           fail core_area_um2: 27225, recorded as 24992 (within 500)
   SIGNOFF FAIL qm_slice (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

With ``runs/signoff.csv`` holding this run's figures (commit 4b484e4), the
whole run again (``so_slice_6b``) signed the slice off:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 378 s
   PASS  ir           2 of 2 items passed, 1428 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Static IR drop is 0.70% on VDD and 0.73% on VSS, the port registers stand
within 37.4 ps of their mean clock arrival at SS, and no pin is over its
slew limit. The project's own checks on the same database pass: outline
(51.94%, aspect 1.492), SLVT share (4.9%), macro margin (181.8 ps into
link bank 3) and scan (8 chains of 1,514 flops, every chain shifted). Not
run on this slice: flat timing and the IR split check, which need a top on
its views.
