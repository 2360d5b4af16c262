Bench, mutants and coverage on the mended slice
===============================================

Runs of the sign-off checks that need no layout, on commit fa1a84b (the
mended slice RTL with every bench step of this change), from a scratch
worktree with no lock beside it, so ``lock`` reads N/A.

============================ ================================================ ==================
Run                          Result                                           Check
============================ ================================================ ==================
``rtl_top_b11``              design 14 of 14, bench 16 of 16, 46,995 cycles,  lock,design,bench
                             29.7 s of simulation                             (qm_top)
``rtl_slice_b11``            design 14 of 14, bench 15 of 15                  lock,design,bench
                                                                              (qm_slice)
``rtl_slice_mut11``          27 of 30 caught, 18 of 20 control                mutants (qm_slice)
``rtl_top_mut11``            28 of 30 caught, 18 of 20 control                mutants (qm_top)
``rtl_slice_cov11``          99.1% of lines, 99.0% of branches                coverage (qm_slice)
``rtl_top_cov11``            99.4% of lines, 99.4% of branches                coverage (qm_top)
============================ ================================================ ==================

.. code-block:: text

   figures: bench_enqueue_per_kcycle=1000 bench_dequeue_per_kcycle=1000 bench_dequeue_latency_max=6 bench_sweep_interval_max=646 bench_bist_cycles=5130
   SUMMARY shallow: 4150 cycles, 10670 enqueues, 7916 cells delivered, 194 empty, 0 error and 7 retry responses, 0 errors
   SUMMARY banks: 6740 cycles, 38542 enqueues, 28534 cells delivered, 0 empty, 0 error and 0 retry responses, 0 errors
   shallow free stream lane 0: 1024 pointers in 1024 cycles, 0 cycles without one, longest gap 0
   shallow held class lane 0: 1000 enqueues per 1000 cycles over 1408 cycles, 0 cycles without a credit or pointer, 1408 cells dropped and sent back (1000 per 1000 cycles)
   longpacket lane 0: the walk freed 1024 cells in 2045 cycles

The slice's survivors are the sweep's compare_entry reset value, the table
clear's running flag stuck at 1 and the sweep clear of head update store
entry 109, and the control survivors are the class gate's reset term of
queues 91 and 113, all argued in the README. At the top the survivors are
the BIST sequencer's count reset bit 9 and the table clear address bit 3 of
u_slice_5, and the control survivors the drop walk's read-ahead condition
stuck at 1 (link slots only) and head update store entry 43 of u_slice_5
deaf to the walk's post, which is observable and has no check yet. Seeds 2 to 5 of the shallow
run and of the banks run with a 20,000-cycle twelve-flow window
(``+long_window=20000``) also pass, run from a debug build of the same RTL.
Not run on this commit: gate-level simulation and every layout check,
since the mended slice has no routed database yet.
