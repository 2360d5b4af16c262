qm_top routed to GDS on the routed slice views
==============================================

The top was built again from its floorplan on the routed slice's views
(``SLICE_VIEWS=views``, slice ``slice_route_4c``) at 8 threads, with two
changes against ``top_route_1``: global routing is resistance-aware and
repairs before a second full route, and the routed repair stage ends with a
buffer repair and a second detailed route.

Global routing
--------------

A probe on the ``top_cts_5`` database routed it once with the stock layer
assignment and once with ``global_route -resistance_aware``, and timed both
on global-route parasitics before any repair:

================== ============= ==================
Figure (SS)        stock         resistance-aware
================== ============= ==================
setup WNS          -602.7 ps     -28.4 ps
setup TNS          -9,187.8 ps   -238.6 ps
================== ============= ==================

On the stock route the lane segments between the stations and the far
columns lay on M2 and M3, and each 170 um segment took 120 to 390 ps.
The slice clock pins also arrived up to 150 ps later than at placement.

The new stage (``flow/qm_top/global_route.tcl``) routes resistance-aware,
repairs on that route, and routes every net again:

.. code-block:: text

   qm_top global_route: global route done: setup WNS -39.7 ps
   [INFO RSZ-0038] Inserted 770 buffers in 494 nets.
   final |  0 | 3 | 0 | 0 | 0 | +0.0% | 6.162 | -1358.1 | 0.0 | 0 | u_drop_counters.gen_bank\[4\].u_bank.count\
   [INFO RSZ-0032] Inserted 717 hold buffers.
   Total          9891794       1014238           10.25%             0 /  0 /  0
   qm_top global_route: cells 26504, flops 3835, utilization 76.2%, SLVT 0.1%, WNS -12.0 ps, TNS -32.5 ps

Detailed routing took 40 minutes (5,979 violations after the first pass, 0
after the fifteenth).

Routed repair
-------------

On the extracted parasitics the routed top missed setup by 89.1 ps and
hold by 78.0 ps. The setup misses are lane paths whose repeated segments
were routed on M2 and M3 in the second global route, which no longer gave
them the low-resistance layers. The hold misses gather on the BIST
sequencer and the registers beside it, whose leaf buffer hangs on a
330 um clock net on M6 and M7 and is clocked about 200 ps after its
neighbours at FF. The Vt swaps (409 hold, 26 setup, 203 slew) could not
close them, so ``flow/qm_top/eco_route.tcl`` was added:

.. code-block:: text

   qm_top eco_route: cells 26504, flops 3835, utilization 76.2%, SLVT 0.4%, WNS -42.6 ps, TNS -237.2 ps
   [INFO RSZ-0038] Inserted 82 buffers in 106 nets.
   final |  0 | 14 | 0 | 0 | 0 | +0.0% | 0.144 | -1344.1 | 0.0 | 0 | free_cell\[72\]_reg/D
   final |  0 | 408 | 0 | +0.0% | 6.002 | 0.000 | u_slice_7/timestamp[13]
   qm_top eco_route: 490 new instances, 26483 locked
   qm_top eco_route: detailed route done with 0 violations
   qm_top final: cells 26994, flops 3835, utilization 76.2%, SLVT 0.5%, WNS -6.2 ps, TNS -15.0 ps

The incremental global route after the repair ran without GRT-0228. The
second detailed route took 29 minutes (10,538 violations after the first
pass, 0 after the sixth). It moved wires enough that hold again misses on
the final extraction.

================== ========== ========== ========== ========== ===========
Figure             place      cts        global     routed     final
                                         route      (before    (after
                                                    repair)    eco_route)
================== ========== ========== ========== ========== ===========
cells              20,018     25,017     26,504     26,504     26,994
utilization        76.0%      76.1%      76.2%      76.2%      76.2%
setup WNS (SS)     +103.4 ps  -12.7 ps   -12.0 ps   -89.1 ps   -6.2 ps
setup TNS (SS)     0 ps       -16.0 ps   -32.5 ps   -390.6 ps  -15.0 ps
hold WNS (SS)      +14.0 ps   +16.0 ps   +9.9 ps    n/a        -29.3 ps
hold WNS (FF)      -28.3 ps   +8.1 ps    -7.5 ps    -78.0 ps   -8.4 ps
overflow           n/a        n/a        0          n/a        n/a
router violations  n/a        n/a        n/a        0          0
================== ========== ========== ========== ========== ===========

The clock tree stage put the slice clock pins at 588.9 to 608.0 ps and
the register median at 881.8 ps, against the slice's insertion delay of
273.7 ps in its routed view. The figures above are the flow's own timing,
with the slices as Liberty views. The sign-off figures are in the sign-off
run of this database (``so_top_2``).

Sign-off
--------

``so_top_2`` ran every check on this database in the func, shift and bist
modes at SS, TT and FF, and recorded the top's figures in
``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5016 s
           note: the deck ran on 572 of the die's 2856 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 1216 s
   FAIL  slack        40 of 57 items passed, 196 s
           fail setup/func/SS: -0.028903 ns (at least 0), deq_queue[0] to gen_lane[0].u_station.slice_deq_queue[0]_reg/D; 6 of 8394 endpoints miss, by 0.07147 ns in all
           fail hold/func/SS: -0.029294 ns (at least 0), u_slice_3/ptr_queue[0] to ptr_queue[21]_reg/D; 24 of 8391 endpoints miss, by 0.375 ns in all
           fail hold/shift/SS: -0.78092 ns (at least 0), u_registers.handshake_request_reg/QN to u_registers.u_request_sync.meta_reg/D; 76 of 8392 endpoints miss, by 35.59 ns in all
   ERROR ir           0 of 2 items passed, 798 s
           error drop/VDD: power.sources: ['M9', 29.88, 34.0] lies on no wire of VDD
   SIGNOFF FAIL qm_top (not signed off): 24 passed; failed: ir, slack, clocks, electrical, faults; open: levels

The bump sources had been written for the floorplan of ``top_place_9``, and
the die is 1.7 um wider on the routed slice's abstract, so the M9 straps
moved. ``scripts/bump_sources.tcl`` wrote them again from this database.
Printed through OpenROAD's stdout, its table lost 13 characters in one row
near the 4 kB mark, which ``signoff validate`` caught; written through a
file channel the table was whole. The ir check then ran alone in
``so_top_ir``:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 478 s
           fail drop/VDD: 3.3966 % (at most 2), 23.8 mV at clock_delay_26 (10.719, 238.95)
           fail drop/VSS: 3.4553 % (at most 2), 24.2 mV at wire9755 (10.314, 238.68)

The worst drop lies in the west strip, west of the first column of bumps
at x = 28 um. The project's IR split check adds the slice's 0.69% and
0.73% and fails at 4.09% and 4.18% against 3.0%. Every miss is in the
pending list with its figure.

Flat timing, with the netlists and parasitics of ``so_slice_3`` and
``so_top_2``, reads the func mode worse than the sign-off run, which takes
each slice from its Liberty view:

.. code-block:: text

   flat_timing: func FF slice hold budgets: least margin -91.8 ps at u_slice_5/bist_fail[4]
   flat_timing: func SS slice setup budgets: least margin -534.2 ps at u_slice_3/enq_cell[7]
   flat_timing: macro paths in every slice copy: worst 51.2 ps at u_slice_0/u_head_table.u_macro
   FAIL flat_timing 80 misses, first: func SS setup -69.1 ps at u_slice_3/u_enqueue.input_descriptor[7]_reg/D (func, shift, bist at SS and FF: setup -69.1 ps, hold -780.9 ps, least budget margin -535.5 ps)

The scan check traced and shifted 68 chains at the top (4 of its own and
the 64 of the slices), and the BIST, latency, SLVT and four-state checks
passed.

Probe of a second repair round
------------------------------

A copy of ``eco_route.tcl`` with a 15 ps hold margin and a 10 ps setup
margin ran once more on this database in a scratch folder, at 6 threads.
It added 535 hold buffers and routed with 0 violations. On its own
extraction, with the slices as Liberty views, hold came out at +16.6 ps
(SS) and +13.9 ps (FF), but setup fell to -38.1 ps, again on lane wires
that the reroute moved. It was not adopted, and no sign-off ran on it.
