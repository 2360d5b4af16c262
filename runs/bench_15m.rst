Walk posts of the head update store in every queue
==================================================

The mutants check of the top on c26aa13 (``rtl_top_mut12``) left two
control survivors. Mutant 95 makes entry 43 of the head update store in
``u_slice_5`` ignore the post of a drop walk, so a dequeue after a walk
that dropped the head of queue 43 takes the stale head. No bench step
walked that queue of that slice and dequeued it afterwards. The only steps
that dequeue behind a posted head used queue 83 and the walk queues 120 to
123.

The aging run now ends with a step that walks every queue of every lane.
With the sweep stopped, each of the 128 queues gets an expired single-cell
packet of class 7 and, 700 cycles later, a young packet of two cells. The
class limit is 13 ticks, so every old head has expired when the sweep
starts and no young head can expire before the limit is raised again. Each
walk frees the old packet, finds the young head within the limit and posts
it with its successor. The step requires exactly 128 drops per lane and
two cells left in every queue, and then dequeues every young cell, which
the model checks. The run prints:

.. code-block:: text

   cycle 3230: aging: an expired head and a young packet in each of the 128 queues, walks post the young heads
   cycle 4383: aging: sweep started 15 ticks after the last old packet and 4 after the first young one
   cycle 4793: aging: old packets dropped 410 cycles after the sweep started, limit raised 10 ticks after the first young packet
   cycle 5055: aging: young packets delivered behind the posted heads

The margins are about one tick on each side. A slower walk that let a
young head expire, or an old head that did not expire, fails the step on
its drop count.

The step was seen to fail on a scratch copy of the RTL, never committed,
in which one store entry, chosen at run time, ignores the walk's post in
every slice. The aging run failed for entries 43, 7 and 100, with errors
in all eight slices, and passed with no entry chosen:

.. code-block:: text

   entry 43:  ERROR cycle 4843: slice 0: queue 43 delivered cell 282 (queue 43, CELL_HELD)
              SUMMARY aging: 5120 cycles, ... 202 errors
   entry 7:   ERROR cycle 4807: slice 0: queue 7 answered empty while it holds cell 512, ...
              SUMMARY aging: 5117 cycles, ... 200 errors
   entry 100: ERROR cycle 4900: slice 0: queue 100 delivered cell 584 (queue 100, CELL_HELD)
              SUMMARY aging: 5120 cycles, ... 203 errors
   none:      SUMMARY aging: 5237 cycles, ... 0 errors

The stale head is also visited again by the sweep, which starts a second
walk on the freed cell, so the first error is often a cell sent twice on
``free_``.

============================== ======================= =======================
Figure                         c26aa13                 cc789e7
============================== ======================= =======================
mutants caught                 28 of 30                28 of 30
control mutants caught         18 of 20 (95 survives)  19 of 20 (95 by aging)
aging run                      3,411 cycles, 1.9 s     5,237 cycles, 2.9 s
twelve runs                    48,957 cycles           50,783 cycles
simulation reported            34.5 s (``base``)       33.0 s (``top_bench``),
                                                       36.6 s (``top_mut``)
lines, branches                99.4%, 99.4%            99.4%, 99.4%
============================== ======================= =======================

The seconds of the aging run come from three runs of each bench binary
one after the other. The reported simulation time moves by about 2 s
between runs with the load on the machine. ``top_mut`` ran lock, design,
bench, coverage and mutants on cc789e7, ``top_bench`` and ``base`` ran
lock, design and bench on cc789e7 and c26aa13, and ``slice_bench`` ran
them for the slice on cc789e7 (15 of 15 bench items). Lock reads N/A in
all four, since the worktree has no lock beside it.

The other control survivor, mutant 90, makes a walk context that holds a
word with a null successor ask for a link read anyway. The word is never
kept, so the mutant costs only a link bank slot. A unit bench of the drop
walk (not committed) showed a walk over a single-cell packet asking two
reads instead of one, with the same free and drop. With the fault in every
slice of the scratch copy, all twelve runs and the shallow run's drain rate
step printed the same lines as the clean RTL, cycle for cycle. A walk read
ranks below the dequeue read and takes a slot from the write buffer only
under the rule that every walk read obeys, so the dequeue latency and the
enqueue rate stay as specified. What can change is when a walk frees its
cells and unlocks its queue, and the Thunersee-QM interface bounds neither
(Dequeue sets only a lower bound of one cycle per cell on the lock, and
Drops bounds the sweep's visits, not the walks). Mutant 90 therefore stays
a listed survivor.

Not run: gate-level simulation and every layout check.
