qm_top placement on the committed counter banks
================================================

This run repeated ``top_place_7`` with the committed top RTL, so that only
the floorplan changes of ``top_place_6`` separate it from the earlier
attempts. It is the database that the clock tree stage starts from.

.. code-block:: text

   qm_top place: chains of 951 952 952 952 flops, 1 lockup latches
   qm_top place: cells 18546, flops 3810, utilization 75.9%, SLVT 0.0%, WNS 18.6 ps, TNS 0.0 ps
   qm_top place: checks: slvt 0 unconstrained 0 unmatched 0 macros 0 supplies 0 scan 0
   u_drop_counters.gen_bank[6].u_bank.count[3][1]_reg/SI (SDFHx1_ASAP7_75t_L) 1091.92 1073.32   18.60 (MET)

The worst endpoint of each group, at SS with placement parasitics:

========================== ============= =============
Endpoints                  top_place_7   top_place_8
========================== ============= =============
counter bits               +384.6 ps     +421.5 ps
bank read registers        +497.7 ps     +221.3 ps
``drop_count``             +419.4 ps     +501.6 ps
``u_registers``            +195.3 ps     +258.9 ps
``ptr_`` registers         +270.4 ps     +236.5 ps
west station               +131.3 ps     +110.8 ps
column stages              +469.0 ps     +472.6 ps
``ptr_`` outputs           +307.7 ps     +335.6 ps
whole design               +0.7 ps       +18.6 ps
cells                      20,441        18,546
========================== ============= =============

The trial change gave the read registers 276 ps more and cost 1,895
cells. The worst paths of the design are the scan inputs and outputs of the
chains in the north strip, whose ports stood at the west end of the south
edge, and the west station's ``free_cell`` registers, fed from the slices
of column 3 across 620 um of the south strip. Its clock tree is
``top_cts_4``.

The density map shows the bank fences above each column, the registers
fence at the west end of column 2 and the BIST fence in the south strip.

.. image:: top_place_8.png
   :width: 480
