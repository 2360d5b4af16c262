qm_top rebuilt on the slice of slice_route_6
============================================

The second half of the release run: the top rebuilt from synthesis at
8 threads in an empty build folder, on the routed views of
``slice_route_6`` (``SLICE_VIEWS=views``), with its port buffers put at
the top's pins after placement and before the clock tree (762 buffers).
The detailed route did not finish in the session that started it; the
next session ran it again from the saved global route, and then the routed
repair stage, the final stage and the views (``make THREADS=8
SLICE_VIEWS=views views-top``).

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

Detailed routing and routed repair
----------------------------------

The detailed route took 83 minutes at 8 threads (05:46 to 07:10) and
ended with no violation. On its extraction the top stood far from its
placement figures:

.. code-block:: text

   qm_top eco: cells 24707, flops 3835, utilization 76.2%, SLVT 0.2%, WNS -74.1 ps, TNS -302.3 ps
   qm_top eco: before repair: setup WNS -74.1 ps, hold WNS -61.8 ps
   qm_top eco: 524 hold, 8 setup and 222 slew swaps, 119 pins still over their slew limit
   qm_top eco_route: pass 1 before repair: setup WNS 6.4 ps, hold WNS -114.9 ps
   qm_top eco_route: pass 1 after repair: setup WNS 6.5 ps, hold WNS 10.0 ps
   qm_top eco_route: 967 new instances, 24698 locked
   qm_top eco_route: detailed route done with 0 violations
   qm_top eco_route: cells 25674, flops 3835, utilization 76.2%, SLVT 0.4%, WNS -23.1 ps, TNS -73.0 ps
   qm_top eco_route: pass 2 before repair: setup WNS -23.1 ps, hold WNS -3.3 ps
   qm_top eco_route: 46 pins over their slew limit, 41 drivers upsized, left: {place8768/A (SDFHx4_ASAP7_75t_R)}
   qm_top eco_route: pass 2 after repair: setup WNS 7.3 ps, hold WNS 10.0 ps
   qm_top eco_route: 35 new instances, 25621 locked
   qm_top eco_route: detailed route done with 0 violations
   qm_top final: cells 25709, flops 3835, utilization 76.2%, SLVT 0.5%, WNS -27.4 ps, TNS -27.4 ps

(The first pass reads hold -114.9 ps because it times the crossings' hold
as in shift mode.) Each incremental detailed route took 66 minutes. The
slew-driver upsizing of the second pass ran for the first time here: it
upsized 41 drivers, among them the register-tree clock buffer
``clkbuf_5_4_0_core_clk_regs`` (BUFx12 to BUFx16f, SLVT), and left one
pin whose driver is a scan flop. Its own count of 14 pins still over the
limit right after the upsizing is read before the nets are estimated
again, so it is no measurement.

The final stage's one setup miss is a path that the second pass's repair
read at +7.3 ps: the free-cell return from ``u_slice_3`` to the station
register ``free_cell[34]_reg`` in the west column, 526.5 ps inside the
slice (its Liberty view) and then about 800 ps of repeaters across the top:

.. code-block:: text

   624.686 ^ u_slice_3/core_clk (qm_slice)
  1151.182 ^ u_slice_3/free_cell[4] (qm_slice)
  1200.857 ^ wire13819/Y (BUFx3_ASAP7_75t_L)       19.5 fF, 59.7 ps of wire after it
  1326.614 ^ wire14729/Y (BUFx2_ASAP7_75t_L)       23.8 fF, 83.7 ps of wire after it
  1832.790 ^ wire9848/Y (BUFx16f_ASAP7_75t_R)
  1954.491 ^ free_cell[34]_reg/D (SDFHx1_ASAP7_75t_L)
  1927.073   data required time (capture clock 812.0 ps)
   -27.418   slack (VIOLATED)

Sign-off so_top_8
-----------------

``signoff run signoff/qm_top.toml -j 6`` with every check but drc
(``--only``, output ``so_top_8``), on ``build/signoff/qm_slice`` pointing
at ``so_slice_4``. The drc run of its own (``so_top_8_drc``, ``-j 3``) was
stopped by hand after two hours, at about window 418 of its sample, to end
the session between runs, so drc of this top is not known.

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 12 pins over; worst wire9803/A 0.447 ns (at most 0.32), _20567_/A 0.4198 ns (at most 0.32)
         fail slew/func/TT: 9 pins over; worst wire9803/A 0.4423 ns (at most 0.32), wire9812/A 0.3982 ns (at most 0.32)
         fail slew/func/FF: 8 pins over; worst wire9803/A 0.4417 ns (at most 0.32), wire9812/A 0.398 ns (at most 0.32)
   OPEN  slack        55 of 57 items passed
         fail setup/func/SS: -0.027418 ns (at least 0), u_slice_3/free_cell[4] to free_cell[34]_reg/D; 1 of 8394 endpoints miss
   OPEN  clocks       22 of 24 items passed
         fail port_skew/func/SS/core_clk: 0.084802 ns (at most 0.0588), gen_lane[1].u_station.slice_enq_eop_reg/CLK at 0.8367, mean 0.9215; 174 of 543 port registers over
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.5101 % (at most 2), 17.6 mV at clock_delay_247 (10.719, 238.68)
   OPEN  levels       0 of 1 items passed
         fail qm_slice: build/signoff/qm_slice/report.json says OPEN

Hold passes in every mode at every corner; LVS, routing, equivalence,
rtl, gate-level simulation, the bench, coverage, mutants (the same two
survivors), power and the rest pass. The shift and bist modes show the same
slew and, in bist, the same setup miss. The IR miss on VSS is new (1.77%
in ``so_top_7``); the cause is not analysed yet, and the pending row was
added after this run, so the run counts it as failed.

=============================== ============= =============
Figure                          top_route_7   top_route_8
=============================== ============= =============
slice views                     slice_route_4c slice_route_6
setup WNS at SS (sign-off)      -1.1 ps       -27.4 ps
hold at FF (sign-off)           +9.3 ps       +3.1 ps
port skew at SS (sign-off)      98.5 ps       84.8 ps
pins over the slew limit, SS    22            12
worst slew at SS                421.7 ps      447.0 ps
IR drop VDD / VSS               1.65 / 1.77%  passes / 2.51%
cells                           26,126        25,709
cell area                       3,705.0 um2   3,677.5 um2
=============================== ============= =============

Project checks on so_slice_4 and so_top_8 (``make -f flow/checks.mk``,
each run alone): latency PASS (6 cycles on every lane), macro margin PASS
(40.2 ps), SLVT PASS (slice 0.6%, top 0.5%), BIST PASS (5,130 cycles, 48
of 48), outline FAIL (slice 52.56%), IR split FAIL (VSS 0.73% + 2.51% =
3.24% against 3.0%; VDD 2.36%), flat timing FAIL with 74 misses:

.. code-block:: text

   flat_timing: func SS setup: worst slack -127.8 ps at u_slice_7/u_store.g_entry[104].head_entry[2]_reg/SI
   flat_timing: func SS hold: worst slack -9.1 ps at ptr_cell[79]_reg/D
   flat_timing: func FF hold: worst slack -2.1 ps at bist_fail[6]_reg/D
   flat_timing: func SS slice setup budgets: least margin -398.6 ps at u_slice_4/ptr_queue[1]
   flat_timing: shift SS slice setup budgets: least margin -515.1 ps at u_slice_7/scan_in[3]
   flat_timing: shift SS slice hold budgets: least margin -65.2 ps at u_slice_7/ptr_queue[0]
   flat_timing: macro paths in every slice copy: worst 51.1 ps at u_slice_0/u_head_table.u_macro

The scan and four-state checks were not run on this top.

The picture is the placement density of ``final.odb``.

.. image:: top_route_8.png
   :width: 720
