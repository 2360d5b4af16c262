qm_top placement with the counter banks fenced
===============================================

This run placed the top with the fences of the present floorplan (stations,
one per drop counter bank, registers and BIST sequencer) on the early views
of the slice at 197.42 x 132.30 um. Its top RTL also held a trial change to
the counter banks (the increment split in two 16-bit halves and a local
register for the read class), which ``top_place_7`` later showed to be
unnecessary. The run did not finish. The timing-driven pass of global
placement stopped in its first repair and showed no progress for 24
minutes, and the run was stopped there:

.. code-block:: text

   [INFO GPL-0101]    Iter: 1, overflow: 0.188, keep resizer changes at: 1, HPWL: 1263789393
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     17968

A placement of the committed RTL with the same floorplan stood at the same
line when it was stopped.

Cause
-----

The database after the first global placement was read back. It held
2,358 signal nets with a bounding box of more than 200 um, most of them
the outputs of counter bits that ran along the north strip. One of them:

.. code-block:: text

   _01365_: u_drop_counters.gen_bank[0].u_bank.count[183]_reg/QN (157,325) group bank_0
            _20392_/A1 AO21x1 (801,325) group bank_7
            _20392_/A2 u_drop_counters.gen_bank[0].u_bank.read_select[1]

The AO21 is part of bank 0's read multiplexer, but it stood in the fence of
bank 7. The floorplan gives the bank read registers
(``u_drop_counters.bank_count``) to a fence by bit, and took bits 0 to 31 for
bank 0. Synthesis flattens the unpacked array ``bank_count [8]`` with its
element 0 in the most significant word, so bits 0 to 31 hold bank 7's
snapshot:

.. code-block:: text

   bank_count[0]   reads banks 7, group bank_0
   bank_count[224] reads banks 0, group bank_7

Each bank's read register and its 8:1 multiplexer therefore stood in the
mirrored bank's fence (0 and 7, 1 and 6, 2 and 5, 3 and 4), up to 650 um
from the 256 counter bits that it reads. Every counter bit drove a wire
across the strip, which is why the counter increments and the read
registers were the worst paths of the earlier attempts and why the repair
inside placement did not end. It is also the likely cause of the earlier
divergence beside bank 3, whose fence held bank 4's multiplexer 580 um away,
although that divergence was not reproduced here.

Global placement also padded each cell by two sites, so a bank fence sized
at 35% came to 46% of its area against the target density of 50%:

.. code-block:: text

   [INFO GPL-0014] Region name: bank_4.
   [INFO GPL-0015] Region area:                   647.752 um^2
   [INFO GPL-0018] Movable instances area:        301.737 um^2
   [INFO GPL-0019] Utilization:                    46.582 %

Fix
---

The floorplan now maps bit ``b`` of ``bank_count`` to bank ``7 - b/32``, and
fails when any net runs from a cell of one counter bank into another bank's
fence. On the old mapping that check reads:

.. code-block:: text

   Error: floorplan.tcl, 18 2060 nets run from one counter bank into another

The fences are sized at 30% instead of 35%, which leaves the padded fill at
about 40%, and the AHB-Lite pins stand together above the registers fence
instead of along the whole north edge.

================================== ============== ==============
Figure                             top_place_6    top_place_7
================================== ============== ==============
slice views                        early          clocked
bank fences                        mirrored, 35%  own bank, 30%
nets over 200 um after first pass  2,358          not counted
HPWL at the timing-driven pass     1,263,789 um   441,079 um
placement repair                   stopped        done, 11 min
================================== ============== ==============

No picture was kept, since the run wrote no database.
