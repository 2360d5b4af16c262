qm_top placement with clean channels
====================================

This run repeated ``top_place_1`` with the two flow changes it led to: the
paths that start at the mode pins are no longer timed at the core period,
and soft blockages keep logic out of the channels between slices. The
slice's early abstract and the top RTL were those of ``top_place_1``.

The SE paths left the report, but the drop counters got much worse:

.. code-block:: text

   qm_top place: cells 23759, flops 3252, utilization 76.0%, SLVT 11.4%, WNS -950.7 ps, TNS -656821.3 ps
   qm_top place: checks: unconstrained 3250 unmatched 0 macros 0 supplies 0 scan 0
   u_drop_counters.count[29][29]_reg/D (SDFHx1_ASAP7_75t_L) 1103.05 2053.79 -950.74 (VIOLATED)

Cause
-----

The worst path starts at ``u_drop_counters.event_class[0][10]_reg``,
selects one of the 64 counters, runs the carry of the shared incrementer
through eight AND4 stages and reaches the far counter over 14 wire
buffers. With the channels closed, the cells of the shared incrementer can
only stand in the north strip, and its fanout spans the 800 um width of the
die. The flow cannot shorten this path. The RTL now keeps one counter bank
per slice (``qm_drop_counter_bank``), which removes the shared incrementer.

The false path that removed the SE paths also left the 3,250 SE pins with
no constrained path, and the flow's check counted them as unconstrained
endpoints. The flow now gives the mode pins a multicycle path of eight core
cycles (about one shift cycle) with their hold check kept, so the SE pins
stay constrained. A failed check also no longer costs the database: the
stage writes ``3_place-failed.odb`` instead of ``3_place.odb``.

================== ============ ============
Figure             top_place_1  top_place_2
================== ============ ============
cells (own)        21,913       23,759
utilization        75.9%        76.0%
SLVT share         15.9%        11.4%
setup WNS (SS)     -374.0 ps    -950.7 ps
setup TNS (SS)     -314,859 ps  -656,821 ps
hold WNS (FF)      +1.4 ps      +0.6 ps
unconstrained      0            3,250
================== ============ ============

No picture was kept, since make removed the database when the check failed.
