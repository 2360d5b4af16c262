qm_slice: scan chains ordered by clock leaf, routed in detail
=============================================================

Every build of the slice so far put about 6,900 to 7,700 hold buffers on
the scan inputs in the clock tree stage, and their count moved the cell
area by about 1% between placements (``slice_route_8``), as wide as the
outline check's window. The chains are stitched by location at placement,
before the tree exists, so consecutive flops mostly sit on different clock
leaves, and a link whose launching flop is clocked earlier than its
capturing flop misses the flow's 10 ps hold margin. On the routed slice of
``slice_route_6`` at FF, the scan inputs with no hold buffer had a median
hold slack of 19.2 ps, and the 5,463 with one buffer would have had about
10 ps without it.

The clock tree stage now reorders each chain once the leaves are known
(``flow/qm_slice/scan_order.tcl``, called from ``flow/qm_slice/clock.tcl``).
Each run of a chain between fixed points (its input, a lockup latch, its
output) keeps its first and last flop, and the flops between them are
regrouped by the leaf net that clocks them. Chains keep their members and
lengths (8 chains of 1,505 and 1,506 flops), so the scan balance is
unchanged, and no chain ends on a synchronizer's first stage.

Runs
----

All runs are in a scratch worktree at 6 threads, from the placement of
commit fbcda9e, which reproduced the placement of ``slice_route_6`` exactly
(67,576 cells, WNS -2.3 ps). Two walk orders were tried: groups in the
order of their mean place in the location walk, and a nearest-neighbour
walk (to the nearest flop of a group not yet visited, then through that
group nearest flop first), which the flow keeps.

================================ ============ ============ ============ ==========
Figure                           Location     Mean place,  Mean place,  Nearest,
                                 (route_6)    core 1.10    core 1.078   core 1.078
================================ ============ ============ ============ ==========
Chain links between leaves       8,574        1,965        1,971        1,972
Chain wire (placed, Manhattan)   not measured not measured not measured 37.4 mm
Hold endpoints before repair     6,111        558          582          1,313
Hold buffers, clock tree stage   6,877        673          726          1,646
Cells after the clock tree       76,795       70,824       70,832       71,481
Utilization after the clock tree 52.5%        50.9%        51.8%        51.8%
Global route wire                741.5 mm     not run      859.9 mm     753.0 mm
Global route usage               38.13%       not run      45.99%       39.56%
Hold buffers, global route stage 179          not run      stopped      56
Utilization after global route   52.6%        not run      stopped      51.9%
WNS after global route           +0.5 ps      not run      stopped      +1.8 ps
================================ ============ ============ ============ ==========

On the placement of the 1.078 core, the location order changed leaf at
8,720 links over 20.3 mm of chain. The core of growth 1.078 is
193.64 x 129.06 um (24,991 um2, die 195.80 x 131.22 um), against
195.26 x 130.14 um for 1.10.

.. code-block:: text

   qm_slice cts: reordered 12013 flops in 8 runs over 1965 leaf groups: links between leaves 8720 before, 1972 after; 20330 um of chain before, 37363 um after
   [INFO RSZ-0046] Found 1313 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1646 hold buffers.
   qm_slice cts: cells 71481, flops 12604, utilization 51.8%, SLVT 0.5%, WNS 0.4 ps, TNS 0.0 ps
   [INFO GRT-0018] Total wirelength: 752981 um
   qm_slice global_route: cells 71548, flops 12604, utilization 51.9%, SLVT 0.8%, WNS 1.8 ps, TNS 0.0 ps

The mean-place order left fewer hold misses, because its links are longer,
but its groups jump across the slice: global routing needed 118 mm more
wire and its repair was still running after 35 minutes, so it was stopped.
The nearest-neighbour walk adds 17 mm of chain and 11.5 mm of routed wire.
Global routing's setup repair started from -62.9 ps on 449 endpoints
(-65.5 ps on 393 for ``slice_route_6``) and ended at +0.3 ps.

Decision
--------

Commit 6b538fe adopts the nearest-neighbour order and a growth allowance
of 1.078. A detailed route of that commit's global route database was
started at 6 threads in the scratch worktree (``make THREADS=6
views-slice``) beside other runs, reached 80% of its first pass in 65
minutes with 12,335 violations, and was stopped before it ended. A second
detailed route of the same database, at 8 threads from the build folder with
``make THREADS=8 views-slice`` at commit 01731b4 (whose slice flow is that
of 6b538fe), ended clean:

.. code-block:: text

   Number of violations = 22052.   (first pass)
   Number of violations = 2896.    (second pass; 2860 in slice_route_6)
   Number of violations = 0.
   qm_slice route: detailed route done with 0 violations

It took 5 h 21 min beside other runs (4 h 6 min for ``slice_route_6``),
peaking at 27.4 GB. The routed repair stage had started when the session's
work stopped, so the routed repair, final stage, views and sign-off, and a
top on its views are still to come. The released figures of both levels still stand
on ``slice_route_6``.

The top's floorplan on this slice's early views stopped at first, since
the east strip's M7 pair found no room within its search; commit d370631
lets each pair search its whole channel or strip, and the top then
floorplans at a core of 831.17 x 331.29 um (die 833.33 x 333.45 um). Its
placement was started on the clocked views and stopped after the scan
stitching, to leave the cores to the other runs.

Routed repair, views and sign-off
---------------------------------

The routed repair, final stage and views were run from the routed database
with ``make THREADS=8 views-slice`` at commit 78e230c. The repair found
setup at +8.2 ps and hold at +2.4 ps on the routed extraction, and closed
the few endpoints under its margins with Vt swaps alone:

.. code-block:: text

   qm_slice eco: before repair: setup WNS 8.2 ps, hold WNS 2.4 ps
   qm_slice eco: min pass 1: 5 endpoints below 6.0 ps
   qm_slice eco: 6 hold, 34 setup and 2 slew swaps, 0 pins still over their slew limit
   qm_slice final: cells 71548, flops 12604, utilization 51.9%, SLVT 0.8%, WNS 8.2 ps, TNS 0.0 ps

.. image:: slice_route_9.png
   :width: 480

``so_slice_5`` is the full sign-off run of this database. Every check passed
but faults, which failed only on the pending row of the outline fault (the
clean slice now passes the outline check, so the planted fault is seen to
fail it), and record, since the figures of ``so_slice_4`` were still
recorded. Commit 9860fe2 takes the row out and records the new figures, and
``so_slice_5b`` repeats the full run on that commit.

.. code-block:: text

   setup/func/SS   0.008156 ns, enq_free_cell[7]_reg/QN to u_link_arbiter.g_bank[0].u_buffer.g_slot[8].u_gate.u_icg/ENA
   hold/func/SS    0.018339 ns, scan_in[4] to u_store.g_entry[40].head_entry[3]_reg/SI
   drop/VDD        0.695 % (at most 1), 4.87 mV at clkbuf_macro_73239
   drop/VSS        0.72914 % (at most 1), 5.1 mV at u_tail_table.u_macro
   port_skew/func/SS/core_clk  0.033238 ns (at most 0.0588); 0 of 147 port registers over
   routing         0 violations, 0 of 71900 signal nets open, 0 nets above M6
   cells           60728 cells (at most 72000), buffers and ties aside

The project checks on this database: outline 195.80 x 131.22 um, aspect
1.492, utilization 51.86% (window 51.5% to 52.5%); SLVT 0.8% (578 of
71,548 cells); macro margin 40.0 ps out of the head table into
``u_link_arbiter.deq_bypass_q[61]_reg`` on the netlist and SS parasitics of
``so_slice_5``; scan, 8 chains of 1,505 to 1,506 flops, every chain shifted
through the routed netlist.

``so_slice_5b`` ended ``SIGNOFF PASS qm_slice: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``, with the same figures. The top is being
rebuilt on these views (``top_route_10``); the released top of
``top_route_8b`` still holds the slice of ``slice_route_6``.

``so_slice_5c`` repeats the full run on commit 449adf2, whose bench adds the
ordering run's reuse step: ``SIGNOFF PASS qm_slice: 30 passed``, with the
mutants check at 26 of 30 and 18 of 20 control mutants and coverage at
99.1% of lines and 98.8% of branches. It is the slice's run in the build
folder's sign-off area, which the top's levels check reads.
