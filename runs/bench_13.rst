Bench time, one run at a time
=============================

The twelve bench runs are held to 40 s together. Earlier measurements ran
them side by side, as ``signoff run`` does by default, and read 41 to 45 s
for 41,369 cycles whether or not the machine was otherwise idle. With the
runs side by side each one competes for the caches and memory of the
others, so these two runs measure each run's own time with ``-j 1``, from
a clean clone of the named commit:

.. code-block:: text

   signoff run signoff/qm_top.toml --only bench -j 1 --out bench_j1                 (78e230c)
   signoff run signoff/qm_top.toml --only lock,design,bench -j 1 --out bench_j1b    (449adf2)

========== ======= ============ ============ ============================================
Run        Commit  Core cycles  Runs, total  Machine
========== ======= ============ ============ ============================================
bench_j1   78e230c 41,369       34.6 s       one 8-thread flow stage beside it
bench_j1b  449adf2 41,562       38.2 s       an 8-thread flow stage and a 4-job sign-off run
========== ======= ============ ============ ============================================

The totals are the figure ``rtl_simulation_s`` of each run's report. Neither
run printed the note that sign-off adds above 40 s. The cycles of
``bench_j1b`` per run, from each run's SUMMARY line:

.. code-block:: text

   SUMMARY workload: 1511 cycles
   SUMMARY shallow: 1311 cycles
   SUMMARY banks: 4055 cycles
   SUMMARY sweep: 3322 cycles
   SUMMARY aging: 2801 cycles
   SUMMARY resets: 2208 cycles
   SUMMARY bist: 16310 cycles
   SUMMARY parity: 1122 cycles
   SUMMARY longpacket: 3552 cycles
   SUMMARY ordering: 903 cycles
   SUMMARY cases: 2027 cycles
   SUMMARY random: 2440 cycles

The ordering run grew by 193 cycles with the reuse step of commit 3ac99b5.
No measurement was made this way on an idle machine; both runs had other
jobs beside them.
