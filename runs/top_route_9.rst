qm_top release run on slice_route_6 with the new views (in progress)
=====================================================================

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
(4 threads there, 8 here), whose record holds the picture. Detailed
routing started at 20:39; this record was written before it ended, and the
routed repair stage, the final stage and the sign-off are still to come.
