qm_top placement with each bank's read logic in its own fence
==============================================================

This run placed the top with the fixes that ``top_place_6`` led to: each
bank's read register in its own bank's fence, fences at 30%, and the
AHB-Lite pins together above the registers fence. It used the clocked views
of the slice at 197.42 x 132.30 um and still held the trial change to the
counter banks (two 16-bit halves with a registered all-ones flag, and the
read class registered beside each bank, with one more wait state in the
register crossing).

.. code-block:: text

   qm_top place: chains of 982 982 982 982 flops, 1 lockup latches
   qm_top place: cells 20441, flops 3931, utilization 76.0%, SLVT 0.0%, WNS 0.7 ps, TNS 0.0 ps
   qm_top place: checks: slvt 0 unconstrained 0 unmatched 0 macros 0 supplies 0 scan 0

Global placement finished without divergence, and its repair inserted 545
buffers on 283 nets in place of the stall of ``top_place_6``. After
legalization one endpoint failed by 37.7 ps and was repaired. The worst
paths are now the scan ports and the first scan input of a chain, which
cross from the north strip to the scan pins on the south edge:

.. code-block:: text

   scan_out[2] (output)                  741.00  740.30    0.70 (MET)
   u_drop_counters.gen_bank[6].u_bank.count[109]_reg/SI (SDFHx1_ASAP7_75t_L) 1108.47 1099.77    8.70 (MET)
   free_cell[37]_reg/D (SDFHx1_ASAP7_75t_L) 1104.52  973.21  131.31 (MET)

The counter bits have 384.6 ps of slack and the bank read registers 497.7
ps (table in ``top_place_8``). The same flow on the committed counter banks
gives the counter bits 421.5 ps, so the split increment does not serve
timing and was withdrawn. The read class register beside each bank was
kept, because the bank read registers became the worst paths of the clock
tree stage without it (``top_place_9``).

================== ============ ============
Figure             top_place_5b top_place_7
================== ============ ============
slice views        clocked      clocked
fences             none         11, own bank
cells              25,237       20,441
cell area          3,914.6 um2  3,044.6 um2
utilization        76.1%        76.0%
SLVT share         8.0%         0.0%
setup WNS (SS)     -324.2 ps    +0.7 ps
setup TNS (SS)     -47,623 ps   0 ps
hold WNS (FF)      -34.3 ps     -12.7 ps
stage run time     35 min       11 min
================== ============ ============

Hold is not repaired before the clock tree.
