qm_top with a balanced register tree, stopped at global route
=============================================================

The top was built again from synthesis on the routed slice's views
(``SLICE_VIEWS=views``, slice ``slice_route_4c``) at 8 threads, to mend the
misses of ``so_top_2`` that come from the clock trees and the grid:

- port skew: the registers on the lane ports, in the west and east edge
  columns, stood up to 111 ps from the mean clock arrival at SS, against
  58.8 ps;
- shift mode: the core_clk tree reaches the top's registers about 880 ps
  after the port and the fabric_clk tree about 80 ps, so the paths between
  the domains, the core_rst_n removal check and the scan_out[3] output
  missed hold by up to 781 ps;
- electrical: tree nets of 200 to 340 um had up to 453 ps of slew at the
  repeaters that they drive;
- IR drop: 3.40% at the top against its 2.0% share.

Changes
-------

- ``flow/qm_top/setup.tcl`` and ``flow/qm_top/floorplan.tcl``: four M9
  straps of each rail under each bump column instead of one, and an M8
  pair every 10.8 um instead of every 21.6 um. M8 and M9 carry no signal.
- ``flow/qm_top/clock.tcl``: ``repair_clock_nets -max_wire_length 150``
  after the tree builder, with the repeaters legalized before anything is
  measured; a padding of the register tree at its nodes, from the root
  down, until the latest register below each node reaches the 98th
  percentile of the port registers' arrivals; delay at the root of the
  fabric_clk tree until its register median meets the core's; a buffer
  chain in front of the core reset synchronizer's reset pins.
- ``flow/qm_top/eco_route.tcl``: hold between the clocks and from
  core_rst_n is timed as in shift mode during the routed repair (see
  ``top_route_4``).

Synthesis, floorplan and placement gave the same netlist and placement as
``top_route_2`` (20,018 cells, WNS +103.4 ps at placement).

Clock tree stage
----------------

.. code-block:: text

   qm_top cts: register tree: 536 port registers, arrivals 716.6 to 916.1 ps, goal 883.9 ps, register median 753.7 ps
   qm_top cts: register tree: 177 pad buffers, port registers now 869.3 to 912.5 ps, register median 887.0 ps
   qm_top cts: fabric_clk: 34 delay buffers at the root, register median 975.9 ps against the core's 964.6 ps
   qm_top cts: core_rst_n: 7 buffers, 168.0 ps from the port to the synchronizer against 158.8 ps wanted
   [INFO RSZ-0032] Inserted 3334 hold buffers.
   qm_top cts: cells 24237, flops 3835, utilization 76.1%, SLVT 0.2%, WNS 51.7 ps, TNS 0.0 ps

After the tree the port registers spread over 43 ps instead of about
200 ps, the stage needed 3,334 hold buffers instead of 4,357, and setup
came out at +51.7 ps instead of -12.7 ps.

Global route stage
------------------

.. code-block:: text

   qm_top global_route: global route done: setup WNS -52.7 ps
   [INFO RSZ-0038] Inserted 736 buffers in 479 nets.
   [INFO RSZ-0032] Inserted 637 hold buffers.
   qm_top global_route: cells 25610, flops 3835, utilization 76.2%, SLVT 0.2%, WNS -69.3 ps, TNS -261.1 ps
   qm_top global_route: stopping before detailed routing: overflow 0, WNS -69.3 ps (floor -30.0)

The worst paths run from the lane stations in the west column to the far
slice column, for instance ``gen_lane[3].u_station.slice_enq_cell[9]_reg``
to ``u_slice_3/enq_cell[9]``: 827 ps of repeated wire across about 630 um,
launched at 950.0 ps. In ``so_top_2`` the west column's registers arrived
at 797 ps on average against a register median of 831 ps (SS), and the far
lane paths lived on that early launch; after the padding the west column's
mean equalled the register mean (974 ps on the clock tree stage's
parasitics). Port skew and the far lane paths pull against each other with the
stations where they are, so the padding was taken out of the flow again,
and the other changes went on in ``top_route_4``.
