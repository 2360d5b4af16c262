qm_slice clock tree with the macro margin in the repair
======================================================

Three clock trees were built on the slice of RTL 56f8c42 and its successor
with ``make cts-slice`` (8 threads) and the same tree script. The first,
``slice_cts_2``, repeated the finding of ``slice_cts_1``: the paths out of
the head table meet timing with nothing to spare.

.. code-block:: text

   qm_slice cts: cells 71421, flops 12505, utilization 51.1%, SLVT 0.4%, WNS 0.1 ps, TNS 0.0 ps
   u_head_table.u_macro   in  84.8 ps (from u_link_bank_1.u_macro/rd_out[12])
                          out  0.3 ps (to u_link_arbiter.deq_bypass_q[16]_reg/D)

Every other macro had at least 79 ps on both sides. The worst path leaves
the head table at 423 ps, 80 ps before its capture register's clock, so the
tree already favours it. It then passes 14 gate levels in about 800 ps: the
next-head select, the wire to the link arbiter, the compare of the dequeue's
cell against the write buffer slots, the slot select and the select of the
bank by the cell's upper bits ahead of ``deq_bypass_q``.

Fixes
-----

The RTL now registers the bypass word and hit of every bank and selects the
bank after the register, in the cycle that already selects between the
bypass and the bank's read data (``qm_link_arbiter``). That takes the bank
select out of the path, for 96 more flops. A tree built on it with the
repair as before (``build/lead/slice6``, 4 threads) still ended with
1.6 ps out of the head table and 19.6 ps into it, because timing repair
stops at zero slack and leaves the gain unused.

The slice's repair round (``flow/qm_slice/eco.tcl``) therefore repairs
setup with the macros' clock-to-output derated to 1.283 and their setup
checks to 1.85, which adds about 40 ps to each side of every macro path, and
sets the constraints' own derates again before hold repair and the report.
Only the paths near a macro are repaired further, and the rest of the slice
is repaired to zero as before.

Results
-------

.. code-block:: text

   final | 3 | 240 | 2 | 0 | 0 | +0.0% | 0.018 | -878.0 | 0.0 | 0 | u_link_arbiter.g_bank\[3\].u_buffer.g_slot\[9\].u_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 1229 hold buffers.
   qm_slice cts: cells 71147, flops 12604, utilization 50.9%, SLVT 0.3%, WNS 0.0 ps, TNS 0.0 ps

======================== ============== ================ ==============
Figure                   slice_cts_2    RTL fix, no      slice_cts_3
                                        margin
======================== ============== ================ ==============
RTL                      56f8c42        bank select      bank select
                                        after register   after register
cells                    71,421         71,148           71,147
utilization              51.1%          50.9%            50.9%
setup WNS (SS)           +0.1 ps        0.0 ps           0.0 ps
hold WNS (FF)            -0.2 ps        0.0 ps           0.0 ps
hold buffers             1,777          not counted      1,229
head table, in           +84.8 ps       +19.6 ps         +47.9 ps
head table, out          +0.3 ps        +1.6 ps          +40.5 ps
worst other macro side   +79.8 ps       +45.4 ps         +82.5 ps
======================== ============== ================ ==============

The macro slacks were read with OpenSTA on placement parasitics after the
tree, in the func constraints at SS, as the worst path into and out of each
macro. They rest on the SRAMs' typical-only views with the 10% derate, so
they are estimates, and the routed database has to be read again by the
project's macro margin check.

The global route of ``slice_cts_2`` had no overflow and a setup WNS of
-0.1 ps, with 60% of the derated M2 and 46% of M3 in use against 12% of M5
and 19% of M6. The global router now reserves 65% of M2 and 45% of M3
(0.50 and 0.35 before) and 15% of M5 and M6 (0.20 before), so that less
demand stays at the crowded lower layers.

The picture shows ``slice_cts_3`` with its placement density.

.. image:: slice_cts_3.png
   :width: 480
