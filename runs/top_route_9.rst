qm_top release run on slice_route_6 with the new views (lost in the second routed pass)
=======================================================================================

``make THREADS=8 handoff`` from this session's flow (commit 9cf5a91 and
later, which changed no flow file) with an empty ``build/qm_top``. The
slice's stages up to detailed routing were up to date; its routed repair
stage ran again because flow/eco.tcl changed (the same 3 hold, 57 setup and
3 slew swaps, so the final stage did not rerun), and its early and routed
views were written again, now with the kit's 320 ps slew limit on every
pin. The top then ran from synthesis.

.. code-block:: text

   qm_top place: cells 20359, flops 3835, utilization 76.0%, SLVT 0.0%, WNS 103.5 ps, TNS 0.0 ps
   qm_top cts: register tree: 156 pad buffers, port registers now 832.7 to 860.0 ps, register median 848.8 ps
   qm_top clock_trim: port register leaves: 39 of 49 trimmed towards 1086.0 ps with 113 delay buffers
   qm_top global_route: port registers: 536 from 994.9 to 1088.3 ps, mean 1067.3 ps, so 72.3 ps early and 21.0 ps late at most
   qm_top global_route: cells 26841, flops 3835, utilization 76.3%, SLVT 0.2%, WNS -3.4 ps, TNS -5.5 ps

Every figure up to global routing equals that of the trial ``top_gr_9``
(4 threads there, 8 here), whose record holds the picture.

Detailed route and routed repair
--------------------------------

Detailed routing took 1 h 32 min and ended clean. On its extraction the
Vt swaps of the routed repair stage took setup from -66.4 ps to +6.4 ps.
Both routed passes then repaired and routed again without a violation:

.. code-block:: text

   qm_top route: detailed route done with 0 violations
   qm_top eco: cells 26841, flops 3835, utilization 76.3%, SLVT 0.2%, WNS -66.4 ps, TNS -237.5 ps
   qm_top eco: 554 hold, 11 setup and 147 slew swaps, 118 pins still over their slew limit
   qm_top eco_route: pass 1 before repair: setup WNS 6.4 ps, hold WNS -124.9 ps
   qm_top eco_route: 109 long wires split: u_slice_6/bist_end (581.0 ps, 143.8 um), by a buffer at 623.4 100.8, ...
   qm_top eco_route: pass 1 after repair: setup WNS 6.4 ps, hold WNS -5.2 ps
   qm_top eco_route: pass 2 before repair: setup WNS -25.0 ps, hold WNS -126.2 ps
   qm_top eco_route: port registers: 536 from 965.3 to 1192.3 ps, mean 1091.8 ps, goal 1191.8 ps
   qm_top eco_route: port register leaves: 47 of 49 trimmed towards 1191.8 ps with 142 delay buffers
   qm_top eco_route: 0 pins over their slew limit after the splits and the upsizing
   qm_top eco_route: pass 2 after repair: setup WNS 6.1 ps, hold WNS -12.4 ps
   qm_top eco_route: detailed route done with 0 violations

.. image:: top_route_9.png
   :width: 640

The picture is the placement density of the routed database before the
routed repair stage.

Both hold repairs stopped short of their margin (RSZ-0064, 1,118 and 1,063
hold buffers). The second pass's database was then lost: the pass stopped
right after writing it, with an error in reading its own script, which
had been changed on disk while the pass ran, and make deleted the target
of the failed recipe. The routed repair stage, the final stage, the views
and the sign-off run were not reached, so this run gives no sign-off
figures. The released top stays ``top_route_8b``.

The late reset leaf
------------------

An STA of the routed database (before any repair) and of the first pass's
database, each on its own extraction with the routed repair's shift-mode
hold checks, shows where the hold came from:

.. code-block:: text

   5_route (routed, before the routed repair), FF:
       18.96  522.10 ^ wire10503/Y (BUFx6f_ASAP7_75t_SL)
      155.83  677.93 ^ wire10482/Y (BUFx16f_ASAP7_75t_SL)
       29.22  727.56 ^ clkbuf_leaf_313_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
                728.62 ^ u_core_reset.stretch[2]_reg/CLK
      -141.59   slack (VIOLATED)
   first pass, FF:
       16.70  543.99 ^ split_wire16128/Y (BUFx12f_ASAP7_75t_L)
      150.71  694.69 ^ wire10482/Y (BUFx16f_ASAP7_75t_L)
                746.42 ^ u_core_reset.stretch[2]_reg/CLK
   u_core_reset.stretch[2]_reg/D (SDFHx1_ASAP7_75t_L)  759.36  633.20 -126.16 (VIOLATED)
   core_reset_n_reg/D (SDFHx4_ASAP7_75t_L)             753.37  643.47 -109.89 (VIOLATED)
   u_core_reset.u_sync.released_reg/RESETN             759.29  652.65 -106.64 (VIOLATED)

The leaf of the core reset's stretch registers is already late in the
routed database. Its branch runs through net10498, a clock tree repeater
wire of 62.7 fF that the router took around the slices, whose far pin
(wire10482/A) is over the 320 ps slew limit, so that the next stage takes
about 150 ps. core_rst_n counts from the mean register arrival in shift
mode (571.6 ps at FF), so the inputs of those registers miss hold by up to
142 ps. ``top_route_8`` had a miss of the same kind (-114.9 ps before its
first pass), which its first pass repaired.

Here the first pass's long-wire splits (commit 5a6a935) took three clock
tree repeater nets among their 109 wires (net10484, net10498 and
clknet_5_4_0_core_clk_regs). A split net loses its extracted parasitics
until the next extraction, so the first pass's hold repair timed the
reset leaf on estimates, saw no miss there and added no buffer on those
paths; after its detailed route and extraction the miss came back at
-126.2 ps, 18 ps later than before, since the split did not mend the slow
stage. The second pass's repair then stopped at -12.4 ps, and the same
late leaves set its port trim goal at 1,191.8 ps, so that it delayed 47 of
49 port leaves by up to 227 ps.

The routed clock nets (889, 19.6 mm) lie mostly on M6 (8.6 mm) and M7
(5.2 mm). The longest are two-pin repeater wires that cross a slice row:

.. code-block:: text

   net10498                    len 324.9 hpwl 176.4 pins 2 {M6: 187.8, M7: 136.6}
   net10484                    len 313.8 hpwl 212.7 pins 2 {M6: 173.5, M7: 136.6}
   clknet_5_2_0_core_clk_regs  len 302.1 hpwl 137.8 pins 3 {M6: 157.6, M7: 137.2}
   clknet_5_4_0_core_clk_regs  len 293.8 hpwl 157.2 pins 2 {M6: 154.9, M7: 136.8}

Each adds about 137 um of M7 to the run on M6, which the slices block
over their own area, so the route leaves the pins' row to reach open M6
tracks and comes back. The placement estimate sees only the 138 to 213 um
between the pins, over the clock tree stage's 150 um cap in three cases.
The geometry of each detour was not drawn. The clock tree stage's own
database already holds 13 clock nets with a load more than 150 um from its
driver (23 over 120 um), up to 224.0 um on net10471, in spite of
``repair_clock_nets -max_wire_length 150``; the clock trim does not change
them:

.. code-block:: text

   224.0 net10471                     wire10476                      3 pins
   212.5 net10484                     max_length10489                2 pins
   193.7 clknet_5_23_0_core_clk_regs  clkbuf_5_23_0_core_clk_regs    2 pins
   176.1 net10498                     wire10503                      2 pins

Commit 22ebbf8 leaves clock nets out of the splits, so that the routed
repair times every clock branch on its extraction. The late branch itself
is a clock tree matter: the clock tree stage caps a clock wire at 150 um
(``repair_clock_nets -max_wire_length 150``) on placement estimates, and
the routed detours around the slices make some wires much longer. Clock
nets may use M4 to M7 (``clock_layers``); keeping them on M5 to M7, which
carry little else at the top, is the next change to judge at global route.

Not checked
-----------

No sign-off run, flat timing, IR or scan check ran on this run. The IR
pairs at the slice edges, the port leaf trim of the routed pass and the
long-wire splits of signal nets are therefore still unmeasured in a
routed and extracted top.
