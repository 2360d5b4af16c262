qm_slice from synthesis to sign-off with a 10 ps hold margin
=============================================================

The slice was built again from synthesis on a new machine, with one change
of setting and one new stage. The hold margin had been written as 0.010 in
a library whose time unit is the picosecond, so hold was repaired to zero
after the tree, and ``slice_route_3`` missed hold at FF by 7.6 ps once
routed and extracted. The margin is now 10 ps. The routed repair stage
(``flow/eco.tcl``) then times the routed slice on its extracted parasitics
and swaps cells between their Vt variants, which share one layout. The
scan stitcher now removes the tie-low cell from each ``scan_out`` net.

.. code-block:: text

   qm_slice place: chains of 1505 1506 1505 1506 1505 1506 1505 1506 flops, 0 lockup latches
   qm_slice place: cells 67576, flops 12604, utilization 48.5%, SLVT 0.0%, WNS -2.9 ps, TNS -20.3 ps
   [INFO RSZ-0032] Inserted 6785 hold buffers.
   qm_slice cts: cells 76691, flops 12604, utilization 52.5%, SLVT 0.3%, WNS 0.1 ps, TNS 0.0 ps
   qm_slice global_route: cells 76879, flops 12604, utilization 52.5%, SLVT 0.5%, WNS 0.3 ps, TNS 0.0 ps
   [INFO DRT-0199]   Number of violations = 21705.
   [INFO DRT-0199]   Number of violations = 2861.
   [INFO DRT-0199]   Number of violations = 1963.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   qm_slice eco: before repair: setup WNS 11.5 ps, hold WNS 1.8 ps
   qm_slice eco: min pass 1: 7 endpoints below 6.0 ps
   qm_slice final: cells 76879, flops 12604, utilization 52.5%, SLVT 0.5%, WNS 11.5 ps, TNS 0.0 ps

Synthesis through global routing took 34 minutes at 8 threads. The first
detailed route was stopped by mistake in its second pass, and detailed
routing was run again from the global-route database at 10 threads
(1 h 46 min, 29 GB at its peak). The 10 ps margin cost 6,785 hold buffers
against 1,229, and moved utilization from 50.9% to 52.5%. Seven hold swaps
took the worst hold at FF from +1.8 ps to +6.4 ps.

Sign-off
--------

The routed slice was then signed off in every mode (``so_slice_1``, a full
``signoff run signoff/qm_slice.toml`` at 8 cores, about 30 minutes):

.. code-block:: text

   PASS  slack        54 of 54 items passed
   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 1 pins over; worst _077183_/Y 0.3247 ns (at most 0.32)
   PASS  drc ... lvs ... ir ... power ... gatesim ... mutants ... coverage
   ERROR faults       4 of 5 items passed
   ERROR record       0 of 1 items passed
   figures: ... power_mw=45.74 ... setup_slack_ns=0.011475 hold_slack_ns=0.005628 timed_endpoints=75090
   SIGNOFF FAIL qm_slice (not signed off): 27 passed; failed: electrical, faults, record

Setup and hold pass in the func, shift and bist modes at SS and FF. DRC
ran on 56 of the die's 280 windows, as the command samples them, and LVS
traced the metal to the cells' pins, since the kit has no LVS deck. The
slew miss is one OAI21x1 in RVT. The repair stage now also swaps the driver
of a pin over its slew limit to its faster variant. A trial of the new
stage on the same routed database made one such swap and left no pin over
its limit. The faults miss comes from the outline check, which fails on
the clean design (below), and the record needs a run with ``--record``.

The project's macro check on the netlist and SS parasitics of
``so_slice_1`` finds 27.7 ps out of the head table (to
``u_link_arbiter.deq_bypass_q[109]_reg``), against 40 ps, and 61.7 ps or
more on every other macro side. The outline check finds 52.52%
utilization, just over its window of 51.5% to 52.5%.

================== ================= =================
Figure             slice_route_3     slice_route_4
================== ================= =================
cells              71,324            76,879
utilization        50.9%             52.5% (52.52%)
setup WNS (SS)     +7.4 ps           +11.5 ps
hold WNS (FF)      -7.6 ps           +6.4 ps
router violations  0                 0
worst slew         not judged        324.7 ps (320)
macro margin       not measured      27.7 ps
power              not run           45.74 mW
sign-off           not run           27 checks pass
================== ================= =================

The OpenSTA worst slack read in the repair session after the swaps was
-1,627.7 ps, while ``report_checks`` in the same session and the final
stage's new extraction found +11.5 ps. That session therefore reports no
figure after its swaps. The picture is the placement density of the final
database.

Slew repair and second sign-off run
-----------------------------------

The repair stage with the slew swap was then run on the same routed
database, and the final stage and the views after it:

.. code-block:: text

   qm_slice eco: 7 hold, 0 setup and 1 slew swaps, 0 pins still over their slew limit
   qm_slice final: cells 76879, flops 12604, utilization 52.5%, SLVT 0.5%, WNS 11.5 ps, TNS 0.0 ps

The second full run (``so_slice_2``, ``--record`` at 12 cores, commit
15e89ab) found no pin over its slew limit. Its verdict was FAIL only because
the pending rows of the slew and record misses were still listed, and the
command fails a row that nothing fails under. Those rows are removed, so
the faults check, which stands in the pending list, is the one open item
of the command on the slice. It wrote the slice's figures to
``runs/signoff.csv``. The macro check on its netlist and SS parasitics
still finds 27.7 ps out of the head table. The scan shift check on the
routed slice alone passed, with 8 chains of 1,505 to 1,506 flops shifted
through 1,570 cycles.

.. code-block:: text

   SIGNOFF FAIL qm_slice (not signed off): 27 passed; failed: electrical, record; open: faults
           fail pending/slew/func/SS: nothing fails under the pending row qm_slice:electrical:slew/func/SS: remove the row
           fail pending/run: nothing fails under the pending row qm_slice:record:run: remove the row
   PASS scan qm_slice 8 chains of 1505 to 1506 flops, every chain shifts; chain lists in build/own/scan

.. image:: slice_route_4.png
   :width: 480
