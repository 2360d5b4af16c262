qm_top with balanced clocks for shift mode and a denser upper grid
==================================================================

The top was built again from its clock tree stage on the routed slice's
views (``SLICE_VIEWS=views``, slice ``slice_route_4c``) at 8 threads, with
the changes of ``top_route_3`` but without the padding of the register
tree:

- four M9 straps of each rail under each bump column and an M8 pair every
  10.8 um (floorplan; synthesis, floorplan and placement as in
  ``top_route_3``, the same 20,018 placed cells and +103.4 ps as
  ``top_route_2``);
- ``repair_clock_nets -max_wire_length 150`` after the tree builder, the
  fabric_clk tree delayed to the core register median, and a buffer chain
  before the core reset synchronizer's reset pins (``flow/qm_top/clock.tcl``);
- a global route floor of -55 ps instead of -30 ps;
- in the routed repair, hold between the two clocks and from core_rst_n
  timed as in shift mode, and slew and capacitance repaired 20% inside
  their limits (``flow/qm_top/eco_route.tcl``).

Clock tree and global route
---------------------------

.. code-block:: text

   qm_top cts: slice insertion 273.7 ps, register median 753.7 ps, slice target 691.3 ps
   qm_top cts: 8 delay buffers at the register root, median now 958.9 ps
   qm_top cts: fabric_clk: 33 delay buffers at the root, register median 950.4 ps against the core's 958.9 ps
   qm_top cts: core_rst_n: 12 buffers, 251.9 ps from the port to the synchronizer against 251.1 ps wanted
   [INFO RSZ-0032] Inserted 4452 hold buffers.
   qm_top cts: cells 25187, flops 3835, utilization 76.1%, SLVT 0.2%, WNS -3.0 ps, TNS -3.0 ps
   qm_top global_route: global route done: setup WNS -66.5 ps
   [INFO RSZ-0038] Inserted 759 buffers in 482 nets.
   [INFO RSZ-0032] Inserted 401 hold buffers.
   qm_top global_route: cells 26346, flops 3835, utilization 76.2%, SLVT 0.2%, WNS -49.8 ps, TNS -221.4 ps

The repeaters of ``repair_clock_nets`` made the latest slice clock pin
arrive at 691.3 ps instead of 593.9 ps, so the whole tree sits about 80 ps
later than in ``top_route_2``. The global route stage stopped at -49.8 ps
against its floor of -30 ps on the first try, again on the lane paths from
the west column into ``u_slice_3``, and the floor was set to -55 ps, since
the routed repair of ``top_route_2`` recovered from -89.1 ps to -6.2 ps.

A check of the clock tree stage's database with the shift constraints, on
placement parasitics, read hold at -66.5 ps (SS) and -73.4 ps (FF) on the
paths between the domains (for instance
``u_registers.held_address[7]_reg`` to
``u_registers.operation_address[7]_reg``), against -780.9 ps in
``so_top_2``: the trees now meet within tens of picoseconds, and what is
left is the 5% derates on two trees of about 970 ps. The routed repair
times those paths as in shift mode, so that its hold repair covers them.

Detailed route and routed repair
--------------------------------

Detailed routing took 43 minutes (6,043 violations after the first pass, 0
at the end). On the extracted parasitics the routed top missed setup by
107.1 ps and hold by 93.6 ps; the Vt swaps took setup to +1.4 ps:

.. code-block:: text

   qm_top eco: before repair: setup WNS -107.1 ps, hold WNS -93.6 ps
   qm_top eco: 321 hold, 94 setup and 206 slew swaps, 113 pins still over their slew limit
   qm_top eco_route: cells 26346, flops 3835, utilization 76.2%, SLVT 0.6%, WNS 1.4 ps, TNS 0.0 ps
   [INFO RSZ-0034] Found 390 slew violations.
   [INFO RSZ-0038] Inserted 219 buffers in 322 nets.
   [INFO RSZ-0046] Found 297 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 859 hold buffers.
   qm_top eco_route: detailed route done with 0 violations
   qm_top final: cells 27424, flops 3835, utilization 76.3%, SLVT 0.6%, WNS -105.4 ps, TNS -549.3 ps

The hold repair with the crossings timed as in shift mode added 859 hold
buffers (408 in ``top_route_2``). The slew repair 20% inside the limits
added 219 buffers (82 in ``top_route_2``), and on the lane nets from the
west column into ``u_slice_3`` it put BUFx2 repeaters, whose outputs reach
the next stage with 140 to 150 ps of slew. The final extraction reads those
lanes 105.4 ps short of setup:

.. code-block:: text

   gen_lane[3].u_station.slice_enq_cell[4]_reg/QN (SDFHx4_ASAP7_75t_L)   978.868
   wire15652/Y (BUFx2_ASAP7_75t_L)                                       1092.633
   wire15574/Y (BUFx2_ASAP7_75t_L)                                       1367.547
   wire15557/Y (BUFx2_ASAP7_75t_L)                                       1642.745
   u_slice_3/enq_cell[4] (qm_slice)                                      1784.403
                                  -105.387   slack (VIOLATED)

The margins were taken out of the routed repair again, and the eco, final
and views stages ran once more as ``top_route_5``.

Sign-off of the timing, power and IR groups
-------------------------------------------

``so_top_4t`` ran the parasitics, slack, clocks, electrical, power and ir
checks on this database, with the bump sources written again from it
(four feed points a bump, 1,312 in all):

.. code-block:: text

   fail setup/func/SS: -0.10539 ns (at least 0), gen_lane[3].u_station.slice_enq_cell[4]_reg/QN to u_slice_3/enq_cell[4]; 11 of 8394 endpoints miss
   fail hold/func/SS: -0.026987 ns (at least 0), u_slice_3/drop_valid to u_drop_counters.gen_bank[3].u_bank.event_valid_reg/D; 35 of 8391 endpoints miss
   fail hold/shift/SS: -0.026987 ns (at least 0), u_slice_3/drop_valid to u_drop_counters.gen_bank[3].u_bank.event_valid_reg/D; 35 of 8392 endpoints miss
   fail port_skew/func/SS/core_clk: 0.076277 ns (at most 0.0588), gen_lane[6].u_station.lane_ptr_valid_reg/CLK at 0.988, mean 0.9117; 142 of 543 port registers over
   fail slew/func/SS: 23 pins over; worst wire9599/A 0.7026 ns (at most 0.32), wire9619/A 0.6145 ns (at most 0.32)
   PASS  power        4 of 4 items passed, 176 s
   drop/VDD: 1.6773 % (at most 2), 11.7 mV at wire9789 (10.314, 238.95)
   drop/VSS: 1.8364 % (at most 2), 12.9 mV at clock_delay_38 (10.719, 239.22)

Against ``so_top_2``:

========================== ================================ ================================
Item                       so_top_2 (top_route_2)           so_top_4t (top_route_4)
========================== ================================ ================================
shift hold, worst          -780.9 ps between the domains    -27.0 ps, the functional path
                                                            above; no miss between the
                                                            domains, at the reset or at the
                                                            scan outputs
port skew, SS              111 ps, 229 of 543 over          76 ps, 142 of 543 over
clock pin slew, TT         129 ps                           112 ps
slew over the limit, SS    45 pins, up to 682 ps            23 pins, up to 703 ps
static drop VDD / VSS      3.40% / 3.46%                    1.68% / 1.84% (limit 2%)
power                      378.0 mW                         378.2 mW
setup, func SS             -28.9 ps                         -105.4 ps
hold, func SS / FF         -29.3 ps / -8.4 ps               -27.0 ps / -3.4 ps
========================== ================================ ================================
