qm_top placement with the read class registered beside each bank
=================================================================

This run placed the top with two changes after ``top_place_8``. The top's
own scan and mode pins (``scan_in``, ``scan_out``, ``scan_enable``,
``test_mode``, ``mbist_mode``, ``core_rst_n``) stand just west of
``core_clk`` at the foot of the centre channel instead of at the west end
of the south edge. And each counter bank registers the class of a read
beside itself before it takes the counter, so the register crossing waits
one more core cycle (state ``SNAPSHOT``) before it takes ``read_hold``.

.. code-block:: text

   qm_top place: chains of 958 958 958 958 flops, 1 lockup latches
   qm_top place: cells 20025, flops 3835, utilization 76.0%, SLVT 0.0%, WNS 129.1 ps, TNS 0.0 ps
   qm_top place: checks: slvt 0 unconstrained 0 unmatched 0 macros 0 supplies 0 scan 0
   scan_out[0] (output)                  741.00  611.90  129.10 (MET)

Cause
-----

``top_cts_4`` ended on the first scan input of a chain in bank 6, fed from
``scan_in[2]`` at x = 17 um, about 900 um of wire away. The top's chains
begin and end in the north strip, so their ports are now placed where the
centre channel leads up to it.

A placement of the committed RTL with the moved pins, run by hand with the
same scripts, came to +91.6 ps, and its clock tree stage to -36.2 ps with
the bank read registers as the worst endpoints:

.. code-block:: text

   u_drop_counters.bank_count[117]_reg/D (SDFHx2_ASAP7_75t_R) 2056.23 2092.38  -36.16 (VIOLATED)

The read class comes from ``operation_address`` in the registers fence, up
to 400 um away, and selects among 256 counter bits at the bank. Hold
buffers for the short counter paths land on the same D pins under a register
skew of up to 190 ps inside a bank. The read class is therefore registered
beside each bank (held as eight copies with a keep attribute, since
synthesis would merge them). A read still returns the counter as it stood in
one cycle of the access, now the cycle before the second core edge after the
crossing takes the transfer, and ``read_hold`` takes it on the fourth.

========================== ============= =============
Figure                     top_place_8   top_place_9
========================== ============= =============
cells                      18,546        20,025
cell area                  2,918.2 um2   2,983.6 um2
utilization                75.9%         76.0%
SLVT share                 0.0%          0.0%
setup WNS (SS)             +18.6 ps      +129.1 ps
hold WNS (FF)              -26.5 ps      -26.6 ps
counter bits               +421.5 ps     +370.8 ps
bank read registers        +221.3 ps     +519.7 ps
read class registers       none          +496.1 ps
``u_registers``            +258.9 ps     +204.4 ps
west station               +110.8 ps     +168.9 ps
stage run time             13 min        15 min
========================== ============= =============

The top bench passes on this RTL. Its clock tree is ``top_cts_5``.

.. image:: top_place_9.png
   :width: 480
