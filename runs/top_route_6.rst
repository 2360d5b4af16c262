qm_top with its slice clock pins trimmed on global route parasitics
====================================================================

Flat timing on the netlists of ``so_top_5`` read the mean clock arrival
at each slice's registers at SS as 704, 952, 866, 686, 838, 874, 875 and
838 ps for ``u_slice_0`` to ``u_slice_7``, against about 965 ps at the
top's drop counters. A flat session (``report_checks`` through
``u_slice_3/drop_valid``) showed the cause: ``u_slice_3/core_clk`` was
reached at 398 ps through the tree's long-wire repeaters with no delay
buffer in front of it, while the clock tree stage had measured it at
686.4 ps on placement estimates. The lanes into ``u_slice_3`` missed
setup by 72.5 ps and the paths out of it hold by 21.9 ps in sign-off
because that slice was clocked about 300 ps early, not because of the lane
wire alone.

The same routed database (``top_route_5``, ``5_route.odb``) read at SS
with three sets of parasitics:

.. code-block:: text

                     u_slice_0..7 clock pin (ps)                    register median
   M5 estimates      640 702 714 640 656 695 720 708                961.1
   M7 estimates      543 652 663 548 558 638 667 615                889.8
   routed (SPEF)     499 643 675 531 593 628 688 679                888.4

Changes
-------

- ``flow/qm_top/setup.tcl``: clock wires are estimated as M7.
- ``flow/qm_top/clock.tcl``: the register tree padding of ``top_route_3``
  is back, for the lane port skew; its procedures and those of the slice
  pin balance are in ``flow/qm_top/balance.tcl``.
- ``flow/qm_top/clock_trim.tcl`` (new, before the global route stage):
  a global route of the clock tree stage's database, then delay buffers in
  front of each slice pin that is early on the global route's parasitics.
  Two attempts that made the edits inside the global route stage stopped
  its repair with EST-0104 (an inconsistent parasitics state), with a full
  second route and with the router's incremental update; the trim now runs
  in a session of its own and writes ``4_cts_trim.odb``.

Synthesis, floorplan and placement gave the same netlist and placement as
before (20,018 cells, WNS +103.4 ps at placement). The top was built on
the routed slice's views (``SLICE_VIEWS=views``, slice
``slice_route_4c``) at 8 threads.

Clock tree and trim
-------------------

.. code-block:: text

   qm_top cts: register tree: 536 port registers, arrivals 688.5 to 842.7 ps, goal 840.5 ps, register median 710.2 ps
   qm_top cts: register tree: 119 pad buffers, port registers now 828.2 to 856.7 ps, register median 841.0 ps
   qm_top cts: slice insertion 273.7 ps, register median 841.0 ps, slice target 628.9 ps
   [INFO RSZ-0032] Inserted 2649 hold buffers.
   qm_top cts: cells 23488, flops 3835, utilization 76.1%, SLVT 0.2%, WNS 84.5 ps, TNS 0.0 ps
   qm_top clock_trim: slice clock goal 650.2 ps (register median 923.9 ps)
   qm_top clock_trim: u_slice_0/core_clk: 487.3 ps against 650.2 ps, 6 delay buffers added
   qm_top clock_trim: u_slice_3/core_clk: 534.8 ps against 650.2 ps, 4 delay buffers added
   qm_top clock_trim: u_slice_4/core_clk: 583.2 ps against 650.2 ps, 2 delay buffers added
   qm_top global_route: u_slice_0/core_clk: 658.1 ps, goal 650.2 ps
   qm_top global_route: u_slice_3/core_clk: 640.1 ps, goal 650.2 ps
   qm_top global_route: u_slice_7/core_clk: 667.4 ps, goal 650.2 ps

On the final global route the eight slice pins stand between 633.5 and
667.4 ps against the goal of 650.2 ps (the other five needed no buffer;
``u_slice_7`` is 17 ps late and is left so).

Global route, detailed route and routed repair
-----------------------------------------------

.. code-block:: text

   qm_top global_route: global route done: setup WNS -36.3 ps
   [INFO RSZ-0032] Inserted 810 hold buffers.
   qm_top global_route: cells 25046, flops 3835, utilization 76.2%, SLVT 0.2%, WNS -30.0 ps, TNS -42.3 ps
   qm_top route: detailed route done with 0 violations
   qm_top eco: before repair: setup WNS -121.2 ps, hold WNS -61.9 ps
   qm_top eco: 451 hold, 20 setup and 201 slew swaps, 113 pins still over their slew limit
   qm_top eco_route: cells 25046, flops 3835, utilization 76.2%, SLVT 0.5%, WNS 4.1 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 969 hold buffers.
   qm_top eco_route: detailed route done with 0 violations
   qm_top final: cells 26085, flops 3835, utilization 76.2%, SLVT 0.4%, WNS -17.4 ps, TNS -17.4 ps

After global route the worst paths ran out of ``u_slice_4`` to the lane
output registers in the east column (-30.0 ps), whose clock came 100 ps
before the register median, and into ``u_slice_3`` (-5.6 ps): the lanes
now miss on both sides by about the same, as balanced clocks should give.

.. image:: top_route_6.png
   :width: 720

The picture is the placement density of the routed top.

Sign-off
--------

The bump sources of ``top_route_5`` still hold, since the floorplan and
grid did not change. ``so_top_6`` ran every check but drc, and
``so_top_6_drc`` ran drc alone beside it:

.. code-block:: text

   FAIL  slack        55 of 60 items passed, 192 s
           fail pending/hold/func/*: nothing fails under the pending row qm_top:slack:hold/func/*: remove the row
           fail setup/func/SS: -0.017442 ns (at least 0), gen_lane[3].u_station.slice_enq_cell[5]_reg/QN to u_slice_3/enq_cell[5]; 1 of 8394 endpoints miss
   OPEN  clocks       17 of 24 items passed, 569 s
           fail port_skew/func/SS/core_clk: 0.098577 ns (at most 0.0588), gen_lane[1].u_station.slice_enq_cell[5]_reg/CLK at 0.8344, mean 0.933; 167 of 543 port registers over
           fail slew/func/TT: 90.513 ps (at most 60), column_bist_address[31]_reg/CLK; 1 of 3835 pins over
           fail port_skew/func/TT/core_clk: 0.058858 ns (at most 0.0588), gen_lane[1].u_station.slice_enq_cell[5]_reg/CLK at 0.6359, mean 0.6948; 1 of 543 port registers over
   OPEN  electrical   10 of 19 items passed, 191 s
           fail slew/func/SS: 35 pins over; worst wire9599/A 0.5265 ns (at most 0.32), _19218_/A2 0.5087 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  lvs          7 of 7 items passed, 884 s
   FAIL  record       16 of 19 items passed, 0 s
           fail hold_slack_ns: 0.007184, recorded as -0.021862 (within 0.0235)
           fail setup_slack_ns: -0.017442, recorded as -0.072468 (within 0.0235)
   SIGNOFF FAIL qm_top (not signed off): 24 passed; failed: slack, record; open: clocks, electrical, levels, faults; not applicable: frozen, antenna, rebuilt; not run: drc

Hold is met in every mode at every corner (+11.5 ps at SS, +11.9 ps at TT,
+7.2 ps at FF), so the three hold rows left the pending list, which made
slack fail in this run. Setup misses by 17.4 ps on one lane endpoint into
``u_slice_3`` (72.5 ps on ten in ``so_top_5``). The port skew is worse:
the padding of the clock tree stage put the port registers within 29 ps of
each other on placement estimates, but the west column's stations came
out about 100 ps before the mean once routed, the same estimate error that
the slice pins had. The slew misses are on the same long lane wires, now 35
pins at SS up to 527 ps. The record check compared with the figures of
``so_top_5``; ``runs/signoff.csv`` now holds this run's. The static drop
is 1.65% on VDD and 1.77% on VSS, power 378.4 mW. Bench, coverage,
mutants, gate-level simulation, equivalence, routing, LVS, IR drop and
power pass; levels stays open on the slice and faults on
``far_slice_wires``.

Project checks
--------------

On the netlists and parasitics of ``so_slice_3`` and ``so_top_6``
(``make -f flow/checks.mk``, one flat session at a time):

.. code-block:: text

   FAIL flat_timing 80 misses, first: func SS setup -72.0 ps at u_slice_3/u_enqueue.input_descriptor[10]_reg/D (func, shift, bist at SS and FF: setup -72.0 ps, hold -106.7 ps, least budget margin -521.0 ps)
   PASS ir_split VDD 0.69% + 1.65% = 2.35%, VSS 0.73% + 1.77% = 2.50%
   PASS bist 5130 cycles, 48 of 48 macros pass
   PASS latency 6 cycles on every lane (at most 9), bench 6
   PASS scan qm_slice 8 chains of 1505 to 1506 flops, qm_top 68 chains of 958 to 958 flops, every chain shifts; chain lists in build/own/scan
   PASS slvt qm_slice 0.5%, qm_top 0.4% (at most 32.0%)
   PASS macro_margin 40.3 ps out of u_head_table.u_macro to u_link_arbiter.deq_bypass_q[108]_reg/D (at least 40.0 ps, extracted parasitics)
   PASS xprop no unknown control output on rtl (900 cycles)
   FAIL outline qm_slice utilization 52.5% is not 52%

Flat timing at SS now reads the mean register clock arrival of the eight
slices as 870, 906, 834, 862, 847, 926, 926 and 892 ps (704 to 952 ps on
``so_top_5``). Setup is -72.0 ps (-143.2 ps), hold -106.7 ps at SS
(-177.3 ps) and -44.4 ps at FF (-98.1 ps). The remaining hold misses are
on slice outputs into the drop counters and the BIST results, which the
slice views time by their longest path. The first run of ``ir_split``
started before the sign-off run had written its report and failed on the
missing file; it passed when run again once the report was there.

``so_top_6_drc`` ran drc alone:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4490 s
           note: the deck ran on 572 of the die's 2856 windows; --seed draws others
