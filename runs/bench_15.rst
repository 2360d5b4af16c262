Bench, mutants and coverage on the mended allocator
===================================================

After a pause in allocation the free list could start a round of banks
with the bank that ended the last one. ``qm_free_list`` left that bank out
of the candidates only in the cycle in which the round ended, so when
nothing was allocated in the next cycle for want of free-pointer credit,
every bank with a free cell was a candidate again and the registered
choice could repeat the bank. A slow credit stream after a reset then got
consecutive pointers of one bank while every bank held more than 250 free
cells. The bank is now also left out while the new round is still empty
(commit c26aa13).

The shallow run gained a trickle step: after a core reset each lane grants
a free-pointer depth of 1, 2 or 3 (lane modulo 3) and returns one credit
for each pointer, until every lane has 300 pointers. The step counts the
pointers that came from the bank of the pointer before while another bank
still had a free cell, and the full-rate stream step that follows counts
them too. The same commit opens the occupancy clock gates on the walks'
link words rather than on the walk's late decrement (slice chapter, Queue
state), which changes no output.

==================================== ====================== ======================
Shallow run, trickle step (qm_top)   RTL before the mend    c26aa13
                                     (``rtl_top_b12a``)     (``rtl_top_b12``)
==================================== ====================== ======================
lane 0, depth 1, 300 pointers        13 repeats, first at   0
                                     pointer 25
lane 1, depth 2, 599 pointers        44, first at pointer 5 0
lane 2, depth 3, 898 pointers        17, first at pointer   0
                                     73
full-rate stream, 1,024 pointers     0                      0
bench                                15 of 16, shallow      16 of 16
                                     failed with 8 errors
==================================== ====================== ======================

Lanes 3 to 7 repeat lanes 0 to 2. The shallow run grew from 4,150 to 6,112
cycles, and the twelve runs from 46,995 to 48,957 cycles, with 36.7 s of
simulation reported by sign-off while a slice placement and a mutants run
shared the machine.

Runs of the checks that need no layout, on c26aa13 from the main checkout:

============================ ================================================ ==================
Run                          Result                                           Check
============================ ================================================ ==================
``rtl_top_b12``              design 14 of 14, bench 16 of 16                  lock,design,bench
                                                                              (qm_top)
``rtl_slice_mut12``          bench 15 of 15; 99.1% of lines, 99.0% of         bench, coverage,
                             branches; 27 of 30 caught, 18 of 20 control      mutants (qm_slice)
``rtl_top_mut12``            bench 16 of 16; 99.4% of lines, 99.4% of         bench, coverage,
                             branches; 28 of 30 caught, 18 of 20 control      mutants (qm_top)
============================ ================================================ ==================

The survivors are the same as on fa1a84b (``rtl_slice_mut11``,
``rtl_top_mut11``). At the top the walk-post survivor of head update store
entry 43 of u_slice_5 is now number 95. Not run on this commit: gate-level
simulation and every layout check.
