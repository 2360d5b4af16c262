qm_slice: three cores for 52% utilization (not adopted)
========================================================

``slice_route_6`` was routed at 52.56% utilization, over the outline
check's window of 51.5% to 52.5%. The floorplan sizes the core from the
scan netlist's cell area (10,209 um2) times a growth allowance, and
``slice_route_6`` had used 1.10 where its cells grew by 1.116. These runs
rebuilt the slice from synthesis in a scratch worktree at 8 threads with
other allowances (commits b724335, ede8279 and 1b71598), and each was
stopped once its utilization was known. Row snapping allows only a few
cores in this range:

============ ================= ============== =============================== ============
Growth       Core              Core area      Outcome                         Hold buffers
============ ================= ============== =============================== ============
1.10         195.26 x 130.14   25,412 um2     52.56% routed (slice_route_6)   6,877
1.116        196.45 x 130.95   25,725 um2     51.35% after the clock tree     not kept
1.109        195.59 x 130.41   25,507 um2     52.8% after the clock tree      7,667
1.112        196.02 x 130.68   25,616 um2     52.50% after the clock tree,    not kept
                                              52.6% after global routing
============ ================= ============== =============================== ============

.. code-block:: text

   1.116  qm_slice cts: cells 75572, flops 12604, utilization 51.4%, SLVT 0.4%, WNS 0.3 ps, TNS 0.0 ps
   1.109  qm_slice cts: cells 78259, flops 12604, utilization 52.8%, SLVT 0.4%, WNS -0.1 ps, TNS -0.1 ps
          [INFO RSZ-0046] Found 6127 endpoints with hold violations.
          [INFO RSZ-0032] Inserted 7667 hold buffers.
   1.112  qm_slice cts: cells 78002, flops 12604, utilization 52.5%, SLVT 0.6%, WNS 0.1 ps, TNS 0.0 ps
          qm_slice global_route: cells 78323, flops 12604, utilization 52.6%, SLVT 0.7%, WNS 0.0 ps, TNS 0.0 ps

The outline check, run on the clock tree stage's databases, read 51.35%
and 52.50%.

Diagnosis
---------

The cell area after the clock tree stage moves by about 1% between
placements of one netlist, which is as wide as the check's window, and
does not follow the core size. Most of the growth is hold buffers: the
routed slice of ``slice_route_6`` holds 7,056 of them (514 um2, 4.5% of
its cell area), 6,108 driving a scan flop's SI pin and 935 in chains in
front of others. About 6,100 endpoints miss hold before the repair in
every build; the buffer count for them ranged from 6,877 to 7,667.

A power recovery on the 1.112 build's clock tree database
(``repair_timing -recover_power 20``, placement parasitics) resized 241
cells and took utilization from 52.499% to 52.467%, with setup (+0.1 ps)
and hold unchanged; a run at 100% had not ended after 15 minutes and was
stopped.

Decision
--------

None of the cores lands inside the window for certain, so the flow keeps
the growth of 1.10 and the outline of ``slice_route_6`` (197.42 x 132.30 um
die), and the utilization stays open in ``signoff/pending``. What would
narrow the spread is fewer, slower hold cells on the scan inputs; the
platform's delay cells are barred by the flow's don't-use list, and no run
has tried them yet.
