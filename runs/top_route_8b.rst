qm_top: a last Vt swap pass on top_route_8's routed database
============================================================

``top_route_8`` ended with one setup miss at sign-off (-27.4 ps, the
free-cell return from ``u_slice_3`` to ``free_cell[34]_reg``) that its
second routed pass had read at +7.3 ps before the detailed route moved it.
This run tried the swap-only step that the Makefile now runs at the end of
the routed repair stage: a new extraction of ``top_route_8``'s
``6_eco.odb`` and ``flow/eco.tcl`` on it with ``ECO_SOURCE=6_eco``
(commit 5a6a935). The step swaps cells between their LVT, RVT and SLVT
variants, which share one layout, so no wire moved. The final and views
stages then ran as usual, at 4 threads, in a scratch build folder whose
slice views were those of ``slice_route_6``.

This is not a rebuild: the top's floorplan, clock trim and routed buffer
passes changed after 5a6a935 (M7 pairs beside the slice edges, port leaf
trims, long wire splits), and no routed run has used those yet.

.. code-block:: text

   qm_top eco: before repair: setup WNS -27.4 ps, hold WNS 3.1 ps
   qm_top eco: min pass 1: 9 endpoints below 6.0 ps
   qm_top eco: max pass 1: 1 endpoints below 0.0 ps
   qm_top eco: 9 hold, 2 setup and 7 slew swaps, 10 pins still over their slew limit
   qm_top final: cells 25709, flops 3835, utilization 76.2%, SLVT 0.5%, WNS 7.3 ps, TNS 0.0 ps

The layout is that of ``top_route_8`` (``top_route_8.png``) with 18 cells
of another Vt.

Sign-off ``so_top_8b``
----------------------

Every check but drc, at 6 jobs, on ``build/signoff/qm_slice`` pointing at
``so_slice_4``:

.. code-block:: text

   FAIL  slack        57 of 59 items passed, 315 s
           fail pending/setup/func/SS: nothing fails under the pending row qm_top:slack:setup/func/SS: remove the row
           fail pending/setup/bist/SS: nothing fails under the pending row qm_top:slack:setup/bist/SS: remove the row
   OPEN  electrical   10 of 19 items passed, 309 s
           fail slew/func/SS: 10 pins over; worst wire9803/A 0.447 ns (at most 0.32), _20567_/A 0.4015 ns (at most 0.32)
   OPEN  clocks       22 of 24 items passed, 1384 s
           fail port_skew/func/SS/core_clk: 0.084801 ns (at most 0.0588), gen_lane[1].u_station.slice_enq_eop_reg/CLK at 0.8367, mean 0.9215; 174 of 543 port registers over
   OPEN  ir           1 of 2 items passed, 2002 s
           fail drop/VSS: 2.5101 % (at most 2), 17.6 mV at clock_delay_247 (10.719, 238.68)
   FAIL  record       ... fail setup_slack_ns: 0.007309, recorded as -0.027418 (within 0.0235)
   SIGNOFF FAIL qm_top (not signed off): 23 passed; failed: slack, record; open: ir, clocks, electrical, levels, faults; not applicable: frozen, antenna, rebuilt; not run: drc

Setup and hold pass in every mode at every corner; the two slack failures
are the pending rows of the old miss, and record failed on the old figure.
Both rows were then taken out of ``signoff/pending`` and
``runs/signoff.csv`` now holds this run's figures.

=============================== ============= =============
Figure                          top_route_8   top_route_8b
=============================== ============= =============
setup WNS at SS (sign-off)      -27.4 ps      +7.3 ps
hold at FF (sign-off)           +3.1 ps       +6.3 ps
pins over the slew limit, SS    12            10
port skew at SS (sign-off)      84.8 ps       84.8 ps
IR drop VSS                     2.51%         2.51%
=============================== ============= =============

Probes on this top
------------------

Each was read off ``top_route_8``'s database or the flat timing inputs of
``so_top_8``; none changes this run's figures.

Slew at the slice pins. The slices' timing views carry no slew limit, and
OpenSTA does not apply a library's ``default_max_transition`` to their
pins, so neither the flow nor sign-off checks the slew that the top
delivers into a slice. The top's own timing at SS, on the flow's final
extraction, with views that carry the kit's 320 ps on every pin, reads 257
slice pins over it: cfg_data 61, timestamp 59, bist_address 37, scan_in
32, cfg_address 16, test_mode 8, bist_pattern 7 and a few lane pins;
worst ``u_slice_7/test_mode`` at 1,620 ps and ``u_slice_7/scan_in[3]`` at
1,123 ps. The views now carry the limit on every pin (flow/views.tcl,
commit 40d2d5c), so the next top run repairs and sign-off checks them.

Flat timing. The func SS setup miss of flat timing (-127.8 ps at
``u_slice_7/u_store.g_entry[104].head_entry[2]_reg/SI``) runs from the port
``slice_scan_in[59]`` through the top's port buffer ``input385``
(BUFx3, 64.7 fF, 312.7 ps slew) straight to ``u_slice_7/scan_in[3]``,
where the slew is 1,122.6 ps and the wire alone takes 371.7 ps; the slice
views' constant setup arcs hide it at the top. The hold miss (-9.1 ps at
``ptr_cell[79]_reg``) starts at ``u_slice_7/ptr_cell[9]_reg``, clocked at
806.7 ps, and ends at a register of the north-east corner clocked at
996.9 ps, the top's latest leaf.

Port register leaves. On the flow's final extraction the leaves of the
lane port registers spread from 888 ps (west column) to 1018 ps
(north-east corner), mean 936 ps; a later trial of the top's inputs read
them within 912 to 942 ps on global route parasitics. The second routed
pass now trims them on its extraction (commit 94f0c08); on this database
that lifted 41 of 51 leaves with 90 delay buffers, not routed.

Long wires. The worst slews sit at the far end of single-load nets of
140 to 211 um between their pins, whose routes detour through the channels
(``net9799``: 184 um of M6 and 137 um of M7 for 194 um between its pins);
``wire9803/A`` stayed at 447 ps after its driver went from BUFx12f to
BUFx16f. The routed passes now split such wires; on this database that
split 9 nets, not routed. The top's wire lies mostly on M2 to M4
(193, 152 and 146 mm of 577 mm in so_top_8b), the layers with the most
resistance.

IR drop. The VSS hot spot sits on one rail of the west strip at
y = 238.68 um: from 10.4 mV at x = 5.4 um to 17.6 mV at x = 10.7 um,
where the delay buffers in front of ``u_slice_4``'s clock pin stand. The
rail's only via stack to the straps is the regular M7 pair at
x = 2.8 um. The floorplan now adds an M7 pair beside each slice's west edge
and one in the east strip (commit 5a6a935); a floorplan with them put a
via stack on that rail at x = 10.15 um.
