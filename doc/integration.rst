Thunersee-QM integration notes
==============================

Thunersee-QM is delivered as one hardened block, ``qm_top``, which contains
eight copies of the hardened slice ``qm_slice``. You place it as a 5:2
rectangle of 867.02 x 346.95 um with its lanes on the west and east edges,
AHB-Lite on the north edge and clock, reset and test on the south edge. The
block routes signals up to M7 and carries power on M8 and M9. The
specification of its ports and registers is the Thunersee-QM interface, and
its floorplan and budgets are in the Thunersee-QM plan.

The RTL of both levels is frozen, and both levels are routed to GDS with
their hand-off views. The slice (``slice_route_11``) is signed off in
``so_slice_6b``. The top (``top_route_12``) holds eight copies of it and
is not signed off: its sign-off run (``so_top_10``) meets setup in every
mode at every corner and passes LVS, routing, IR drop and the function
checks, while hold at FF on 13 slice input pins (down to -4.4 ps), the skew of its port registers
(60.2 ps against 58.8 ps), the slew at one slice input and the flat timing
of both levels are still open. Its drc has not been run.

Pins of the top
---------------

===== =================================================== ==============================
Edge  Ports                                               Budget at the pins
===== =================================================== ==============================
west  ``enq_*``, ``deq_*``, ``free_*``, grouped by lane,  ``enq_`` and ``free_`` 470 ps,
      lanes 0 to 3 in the south half and lanes 4 to 7     ``deq_`` 590 ps
      in the north half
east  ``ptr_*``, grouped by lane in the same way          530 ps
north ``fabric_clk``, ``fabric_rst_n``, ``h*`` (AHB-Lite) 1.25 ns on ``fabric_clk``
south ``core_clk``, ``core_rst_n``, ``scan_enable``,      ``core_rst_n`` asynchronous,
      ``test_mode``, ``mbist_mode``, ``scan_in``,         scan ports in the shift mode
      ``scan_out``, ``slice_scan_in``, ``slice_scan_out`` only
===== =================================================== ==============================

The budgets are input and output delays counted from the mean clock
arrival at the top registers. A credit wire carries the budget of its
link. The east port has no backpressure, so buffer read must take every
``ptr_valid`` response.

Clocks
------

=============== ======== ================================================
Clock           Pin edge Requirement
=============== ======== ================================================
``core_clk``    south    850 MHz, 100 MHz for scan shift. Must run
                         during and after a core reset, since the
                         registers reset synchronously.
``fabric_clk``  north    400 MHz, asynchronous to ``core_clk``. Must
                         run during ``fabric_rst_n``.
=============== ======== ================================================

The top builds its own clock tree from each pin. The timing views include
the insertion delay from the pin to the port registers, so you balance the
chip's clock against the views rather than against a number in this note.
In the shift mode both clocks run at 10 ns and in phase.

Power
-----

The 3% static drop that the specification allows on each rail is shared
between the levels, because their drops add. Inside a slice the share is
1.0%, and the top takes 2.0% from the bumps to the slice supply pins. Both
are computed with 2.0 mW for each of the 48 SRAMs. The drop in the package
and above the bumps is not part of these figures.

The top needs VDD and VSS bumps 40 um apart on each rail, each a 16 um pad
on the M9 straps, and a row of bumps over each row of slice macros. For the
outline above this gives the pattern below, with the origin at the lower
left corner of the block. The positions move with the outline. The final
list is the one that the top's sign-off ``ir`` check takes as its sources.

====== =================================== ===================================
Rail   Rows (y, um)                        Columns (x, um)
====== =================================== ===================================
VDD    34 to 314, every 40                 28 to 828, every 40
VSS    14 to 334, every 40                 48 to 848, every 40
====== =================================== ===================================

This gives 168 VDD and 189 VSS bumps. Every pad lies wholly inside the
die. The slice macro rows lie at y = 36.1 to 78.1 um (south row) and
y = 181.1 to 223.1 um (north row), and each has a VDD and a VSS row of
bumps over it. The grid is a mesh on M8 and M9, joined to the slices by
M7 straps. Under each column of pads lie four M9 straps of the pad's rail,
1.6 um wide on a 4 um pitch, and each pad feeds the mesh at those four
straps. M8 carries a VDD and a VSS strap every 10.8 um.

Reset and mode sequencing
-------------------------

``core_rst_n`` may be asserted at any time, asynchronously. The top
synchronizes its release and stretches it, so a pulse shorter than a cycle
is enough. ``fabric_rst_n`` is HRESETn. You must release it on a
``fabric_clk`` edge, with the 1.25 ns budget of the AHB-Lite inputs, since
the block uses it without a synchronizer. Either reset may be applied
alone. A fabric reset keeps the class limits, counters and traffic. A core
reset clears every queue and sets the class limits to 32,767 and CONTROL
to 0, so software must write them again.

``mbist_mode`` may change only while ``core_rst_n`` is asserted, and
``test_mode`` and ``scan_enable`` are 0 except on the tester. To run the
memory BIST:

1. Assert ``core_rst_n``, set ``mbist_mode`` to 1 and release the reset.
2. Wait until STATUS shows ``core_ready`` and ``mbist_mode``.
3. Write 1 to BIST_CONTROL.start.
4. Poll BIST_STATUS until done is 1, then read BIST_FAIL_LOW,
   BIST_FAIL_HIGH and BIST_CYCLES.
5. Assert ``core_rst_n``, set ``mbist_mode`` to 0 and release the reset.
6. Write the class limits and CONTROL again.

The reset in step 5 clears the BIST results, so read them first. A run
takes 5,130 core cycles in the bench (``so_top_10``), against the
specification's 20,000. An AHB
access to a core-domain register while the core is in reset gets an ERROR
response.

Traffic around a core reset
---------------------------

When ``core_rst_n`` is asserted, ingress and the egress scheduler discard
the credits and free pointers they hold. Because the reset reaches the
stations up to 4 cycles after the pin, traffic from before a short pulse
can still appear, so ingress and the scheduler ignore the credit and
``free_`` wires, and egress ignores ``ptr_valid``, from the assertion
until 8 cycles after the release. After the release each slice clears its
tables for 128 cycles and then returns its 8 enqueue and 8 dequeue credits
as one pulse per cycle. The first ``enq_credit`` reaches the top pins 152
cycles after ``core_rst_n`` rises. Ingress grants its free-pointer
depth (1 to 31) only after it receives the lane's first ``enq_credit``
after the reset, so no grant is lost while the slice is still in reset.
The depth must cover ingress's own round trip if it is to receive a free
pointer in every cycle.

A fabric reset does not affect traffic.

Hand-off views
--------------

``make handoff`` builds the views of both levels, the top on the routed
slice's views, and writes them under ``build/qm_slice/views/`` and
``build/qm_top/views/``.

=========== =================================================================
View        Contents
=========== =================================================================
GDS         the routed layout, with the slices' GDS merged into the top's
LEF         the abstract
Liberty     one file for each corner (SS, TT, FF), each written in a session
            of its own with only that corner loaded
netlist     the final Verilog netlist, without tap and fill cells
SPEF        the parasitics of the routed block, from one extraction that the
            flow reads at every corner
SDC         one file for each mode (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
            and ``LEVEL_bist.sdc``) with the constraints that sign-off reads
scan chains ``LEVEL.chains``, traced on the database that the other views
            are written from
pin list    edge, layer and position of every pin (``qm_slice_pins.txt``,
            ``qm_top_pins.txt``)
=========== =================================================================

The Liberty views are written from the constraints without a driving cell
on any input, so that no driver delay is counted into every arc. Each SDC
view is that mode's committed constraints, read alone on the routed
database with the clocks propagated and written out by OpenSTA. A port
budget then counts from the clock pin of the register nearest the mean
clock arrival at SS and FF, which the file names as the reference pin. The
layout flow times the three modes together on its own working constraints,
which are not handed over.

The scan chain list has one line for each chain, ``chain INDEX IN OUT
FLOPS LOCKUPS INVERSIONS``, followed by its elements from the input port to
the output port: ``flop NAME``, ``lockup NAME`` and, at the top, ``slice
INSTANCE IN OUT FLOPS`` where a chain passes through a slice. Each scan flop
inverts (SDFH has only QN), and INVERSIONS counts every inversion on the
chain, so a chain with an odd count shifts out the complement of what it
was given. The BIST index of every macro is given in the Thunersee-QM
interface (Registers). Figures that rest on the SRAMs'
typical-only views are estimates.

Slice pins
----------

Every slice copy has the same pins, in the same order, since the slices
are never mirrored. The pins are on M4 on the west and east edges and on
M5 on the north and south edges, in these groups along each edge (south
to north, or west to east):

====== ========================================================================
Edge   Pin groups
====== ========================================================================
west   ``free_*``, ``core_rst_n``, ``core_clk`` (near the middle of the edge),
       ``deq_*``, ``enq_*``
east   ``ptr_*``
north  ``timestamp``, ``cfg_*``, ``drop_*``, ``error_parity``
south  ``scan_in``, ``scan_out``, ``scan_enable``, ``test_mode``,
       ``mbist_mode``, ``bist_*``, east of the macro row
====== ========================================================================

The slice budgets are the input and output delays of the plan's Slice port
budgets section, which the slice constraints carry. The lane budgets are
derived for a station hop of about 800 um, and the longest hop of this
outline, about 840 um, uses part of their margin (the plan, Slice port
budgets). Flat timing of this release in the func mode (the clean run of the
faults check of ``so_top_10``) finds that the budgets do not hold in every
position, with setup margins down to -410.7 ps (``u_slice_4/ptr_error``)
and hold margins down to -69.5 ps (``u_slice_7/ptr_sop``) at SS, and in the
shift mode (the project's flat timing check) setup margins down to
-526.6 ps (``u_slice_7/scan_in[7]``); the bist mode gives the func mode's
margins.
