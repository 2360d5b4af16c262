Thunersee-QM plan
=================

Thunersee-QM is the packet-aging queue manager of one traffic-manager pipe,
built in ASAP7 for an 850 MHz core clock. Eight identical hardened slices
each keep 128 queues of singly linked cells over 1,024 cells, take one
enqueue and one dequeue per cycle for any pattern of queues, and drop
packets whose head has aged past its class limit. The top holds the lane
stations, the AHB-Lite registers, the timestamp, the drop counters and the
memory BIST sequencer.

========= ================ ================= ===================== ==========================================
Level     Instances        Own cells, first  Own cells, current    Macros
                           estimate          plan
========= ================ ================= ===================== ==========================================
qm_slice  ``u_slice_0`` to 24,000 each       about 60,000 to       4 fakeram7_256x32 (link banks),
          ``u_slice_7``                      70,000 each           2 fakeregfile_128x64 (head and tail tables)
qm_top    1                14,000            about 25,000          none of its own
========= ================ ================= ===================== ==========================================

The slice came out far above the first estimate, mainly because of the
per-queue state and the head update store (see Drop walks). The planned
size is now taken from the placed count. The locked limits of the
specification plan 48,000 cells for the slice and 28,000 for the top, and
the size check allows synthesized cells up to 1.5 times that (72,000 for
the slice). The RTL is not frozen yet, so these counts can still move.

The ports, registers and the outcome of the races that software or a
neighbour can see are specified in the Thunersee-QM interface, which this
plan does not repeat. The units of each level are described in Thunersee-QM
slice and Thunersee-QM top, and the protocol checks in Thunersee-QM
protocol models.

Data flow
---------

Lane ``s`` of the top ports belongs to slice ``u_slice_s``. Ingress sends a
cell descriptor on ``enq_`` with a cell pointer that the slice issued
earlier on ``free_``. The west station registers it and passes it to the
slice, where it waits in a credit-sized skid FIFO. The enqueue pipeline
reads the tail table, bypassing the tails of enqueues to the same queue
still in flight, writes the new cell's own link word with a null successor
and rewrites the old tail's word with the new successor. It then writes the
tail table. A queue's first and second cells also update its head, and
those updates wait in the head update store.

The egress scheduler sends a dequeue request on ``deq_``. The slice reads
the queue's head from the head table, overlaid with the head update store,
and sends the cell pointer east on ``ptr_`` through the east station. In
the same three cycles it reads the link word at the next head and writes
the new head back to the head table. Delivered cells return to the free
lists, and the allocator sends them to ingress again on ``free_`` once the
reuse distance has passed.

The age sweep uses the head-table read slots that dequeue leaves idle. It
compares each head's age with its class limit, and an expired head that
starts a packet starts a drop walk. The walk frees the packet's cells and
reports one drop to the top's drop counters on ``drop_``.

================== ================== ==========================================================
Memory             Macro              Contents
================== ================== ==========================================================
link bank 0 to 3   fakeram7_256x32    one word per cell: successor (its own pointer when it has
                                      none), SOP, EOP, 16-bit timestamp, one parity bit per byte
head table         fakeregfile_128x64 head and next-head pointers, the head's SOP, EOP and
                                      timestamp, class, dequeued packet count
tail table         fakeregfile_128x64 tail pointer, the tail cell's SOP, EOP and timestamp,
                                      enqueued packet count
free lists         flops              one 256-bit bitmap per bank
queue state        flops              per queue: occupancy (11 bits), walk lock, broken flag,
                                      discard flag
head update store  flops              one entry per queue
================== ================== ==========================================================

A cell pointer is ``{bank[1:0], index[7:0]}``. Every pipeline reads the
queue state in its first stage, so no pipeline needs the other's table, and
a table entry is trusted only while its queue is occupied. Only the dequeue
pipeline writes the head table.

Clocks, resets and modes
------------------------

============== ======================= =============================================
Clock          Period                  Drives
============== ======================= =============================================
``core_clk``   1,176 ps (850 MHz)      slices, stations, timestamp, drop counters,
                                       BIST sequencer, core side of the registers
``fabric_clk`` 2,500 ps (400 MHz),     AHB-Lite slave and the fabric side of the
               asynchronous            registers
============== ======================= =============================================

There is no generated or divided clock. The timestamp advances on an
enable once every 64 core cycles, and clock gates are instances of
``qm_clock_gate``. Setup is signed off at SS (0.63 V, 100 C) and hold at SS
and FF, with 5% OCV on cells and nets, 35 ps of setup and 8 ps of hold
uncertainty. The SRAMs have only a typical Liberty view, so they carry a
10% derate and the figures that rest on them are estimates.

The core reset pin ``core_rst_n`` is asserted asynchronously. In the top,
``qm_reset_sync`` asserts its output at once and releases it two core
edges after the pin rises. A counter then holds the top's core reset for
16 more cycles, and two pipeline registers carry it to the slice pins,
where each slice registers it once more. The Thunersee-QM top (Reset
sequencing) gives the reasons for the stretch.

========================================================== ===========================
Event after the pin rises                                  Core edge
========================================================== ===========================
synchronizer releases                                      2
top core logic released                                    18
slice pins released                                        20
slice logic leaves reset (slice input register)            21
table clear ends (128 cycles)                              149
first ``enq_credit`` and ``deq_credit`` at the top pins    152
========================================================== ===========================

``fabric_rst_n`` is HRESETn. The fabric releases it synchronously to
``fabric_clk``, which runs during reset, so it is timed as a
``fabric_clk`` input and used without a second synchronizer. The registers
that hold data across the clock crossing have no reset, so a fabric reset
during a class-limit write never sends the slices a value that software
did not write. In ``test_mode`` the
core synchronizer passes the reset pin straight through.

====== ================================== ========================================
Mode   Clocks                             Static inputs
====== ================================== ========================================
func   core 1,176 ps, fabric 2,500 ps     test_mode 0, scan_enable 0, mbist_mode 0
shift  both 10 ns, in phase               test_mode 1, scan_enable 1, mbist_mode 0
bist   core 1,176 ps, fabric 2,500 ps     test_mode 0, scan_enable 0, mbist_mode 1
====== ================================== ========================================

``mbist_mode`` changes only while ``core_rst_n`` is asserted. While it is 1,
the slices' functional logic is held in reset, so no credit is granted and
only the BIST collars reach the macros. You leave BIST through a core reset
after reading the results.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle of 3:2 aspect sized for 52% utilization, counted as
cells and macros over the core area:

::

    core area = (placed cells x mean cell area + macro area) / 0.52
    width     = sqrt(1.5 x core area)
    height    = width / 1.5

The macro area is 4 x 8.36 x 42.0 + 2 x 8.36 x 33.6 = 1,966 um2. The flow
applies the formula to the cell area of the scan netlist, grown for the
buffers, clock tree and hold cells that the routed netlist adds, and keeps
a core margin of 1.08 um on each side. The first estimate of 24,000 cells
at 0.12 um2 gave a die of about 122 x 82 um.

Stitched by location at placement, a chain changes clock leaf at almost
every link, and the clock tree stage put 6,877 to 7,667 hold buffers on the
scan inputs (about 6,100 endpoints) in every build, which moved the cell
area by about 1% between placements, as wide as the outline check's window
of 51.5% to 52.5%. The clock tree stage therefore orders each chain by clock
leaf once the tree is built, and the hold buffers of that stage fall to
1,646 (``slice_route_9``). Row snapping allows only a few cores near 52%:

============ ================= ================ =====================================
Growth       Core              Core area        Utilization
============ ================= ================ =====================================
1.10         195.26 x 130.14   25,412 um2       52.56% routed (``slice_route_6``,
                                                chains by location)
1.116        196.45 x 130.95   25,725 um2       51.35% after the clock tree stage
1.109        195.59 x 130.41   25,507 um2       52.8% after the clock tree stage
1.112        196.02 x 130.68   25,616 um2       52.50% after the clock tree stage,
                                                52.6% after global routing
1.078        193.64 x 129.06   24,991 um2       51.8% after the clock tree stage,
                                                51.9% after global routing
                                                (``slice_route_9``, chains by leaf)
1.078        198.07 x 132.03   26,151 um2       52.9% after the clock tree stage
                                                (``slice_route_10``, mended RTL)
1.100        199.69 x 133.11   26,581 um2       49.1% placed, 51.6% after the clock
                                                tree stage (``slice_route_10``)
1.100        200.88 x 133.92   26,902 um2       50.1% placed (``slice_route_11``,
                                                occupancy gates on the walks' words)
1.115        202.07 x 134.73   27,225 um2       49.4% placed, 51.9% after the clock
                                                tree stage and after global routing
                                                (``slice_route_11``)
============ ================= ================ =====================================

The flow uses the growth of 1.115 for the RTL of c26aa13, whose occupancy
gates add a hold path to every count flop and whose clock tree stage adds
1,889 hold buffers: a core of 202.07 x 134.73 um and a die of
204.23 x 136.89 um. The signed-off slice of ``slice_route_9``, of the RTL
before the mends, has a die of 195.80 x 131.22 um (25,693 um2).

The placed slice fills less than the 52% because the flow removes the
buffers that synthesis inserts and the growth allowance is used only
after the clock tree:

================== ============== ====================== ================
Run                RTL            Placed cells           Utilization
================== ============== ====================== ================
slice_place_3      1c4b4a2        59,632                 47.9%
slice_place_4      7ca40fd        59,696                 48.0%
slice_cts_1        1c4b4a2        63,738 (clock tree)    50.7%
slice_place_5      56f8c42        67,300                 48.5%
================== ============== ====================== ================

The RTL of commit 56f8c42 has 69,481 cells and 12,505 flops at the
floorplan stage, and its second store port grew the die to
196.99 x 132.03 um (``slice_place_5``). The top outline below was first
derived from a 190.08 x 127.44 um slice; the flow derives it from the
slice's abstract at every top floorplan, by the same formulas.

The six macros stand in one row along the south edge. Their pins are all on
their west edge, on M4, so they are placed in pairs whose pins face each
other across a shared pin channel of about 10 um. The head table (MY) and
the tail table (R0) form the pair at the west end, then come link banks 0
(MY) and 1 (R0), and link banks 2 (MY) and 3 (R0). Neighbouring pairs stand
back to back. The row is about 82 um wide and 42 um tall. The channels
leave room for the hold buffers that the macro inputs need at all
corners. The dequeue and enqueue logic is placed north of the
tables near the west inputs, the queue state, free lists and drop walks
north of the link banks, and the ``ptr_`` output register near the east
edge. M5 straps cross the macros and meet their M4 supply pins.

The lane ports are on the west and east edges, the configuration,
timestamp and drop ports on the north edge, and the test and BIST ports on
the south edge, east of the macro row. The
``core_clk`` pin is near the middle of the west edge, and the order of the
pins is given in the Thunersee-QM integration notes. Slice signals route
on M2 to M6.

Top
~~~

The top is a rectangle of 5:2 aspect. The slices stand in four columns and
two rows, all in R0: ``u_slice_0`` to ``u_slice_3`` in
the south row from west to east, and ``u_slice_4`` to ``u_slice_7`` in the
north row. The channels between slices are 8 um wide and hold only routing
and repeaters. A strip on each side holds the top's logic:

============ ======================================================= ===========
Strip        Contents                                                Size
============ ======================================================= ===========
north        AHB-Lite slave, registers, timestamp, drop counters     30 um
             above each slice column, north row lanes
south        BIST sequencer, scan ports, south row lanes             32.9 um
west         west stations, west pins                                12 um
east         east stations, east pins                                12 um
============ ======================================================= ===========

The flow derives the outline from the slice's abstract, so it follows the
slice. With the slice of RTL commit c26aa13 (204.23 x 136.89 um) the core
is 12 + 4 x 204.23 + 3 x 8 + 12 = 864.9 um wide, and with the core margin
of 1.08 um on each side the die is 867.02 um wide. 5:2 makes the die
346.95 um tall. Two rows and the middle channel take
2 x 136.89 + 8 = 281.78 um, so about 63 um remain for the strips. The
north strip takes 30 um and the south strip the rest. The top chapter
(Floorplan) gives the derivation on the site grid and the rows.

The top routes on M1 to M7. M7 is vertical and M8 carries power, so no
horizontal top signal can cross a slice. The north row's lanes run west to
east in the north strip and turn down the vertical channel at the slice's
west edge, and the south row's lanes do the same from the south strip. A
west lane to ``u_slice_3`` or ``u_slice_7`` is the longest. At the first
outline it was about 60 um from the west station to the strip, 400 um along
it and up to 80 um down the channel, which is the station hop of about
540 um used in Slice port budgets. At the present outline the same lane is
about 60 um, 645 um and up to 137 um, or about 840 um. The east
lanes of ``u_slice_0`` and ``u_slice_4`` run the same distance the other
way. The north-edge signals of the south row cross the north row on M7,
which the slices leave free.

The clock trunk runs along the middle channel and branches up and down each
vertical channel and the west strip to the slices' ``core_clk`` pins. The
top's tree reaches each slice pin earlier than the top registers by
the slice's insertion delay.

Slice port budgets
------------------

The budgets below are the input and output delays that the slice
constraints place on the slice pins. They are counted from the mean clock
arrival at the slice registers. Each slice input is registered near its
pin and each slice output comes from a register, so each budget covers
one hop in the top between a slice pin and the top register at the other
end. The hop is taken to the farthest placed slice, so the same numbers
hold for every instance.

The table gives the figures in the slice constraints. The lane budgets
come from a lane hop of about 800 um, derived at the end of this section,
which also checks them against the present outline's 840 um. The broadcast inputs and the north and
south outputs keep the figures derived first, for the 540 um hop of the
first outline (see Floorplan), because the top registers them above each
slice column.

======================== ============================================= ======== ========
Group                    Ports                                         Max (ps) Min (ps)
======================== ============================================= ======== ========
west inputs              ``enq_valid``, ``enq_queue``, ``enq_cell``,   640      0
                         ``enq_sop``, ``enq_eop``, ``enq_class``,
                         ``deq_valid``, ``deq_queue``, ``free_credit``
west outputs             ``enq_credit``, ``deq_credit``,               560      -30
                         ``free_valid``, ``free_cell``
west reset               ``core_rst_n``                                520      0
east outputs             ``ptr_valid``, ``ptr_cell``, ``ptr_sop``,     560      -30
                         ``ptr_eop``, ``ptr_queue``, ``ptr_empty``,
                         ``ptr_error``
north inputs             ``timestamp``, ``cfg_valid``,                 520      0
                         ``cfg_address``, ``cfg_data``
north outputs            ``drop_valid``, ``drop_class``,               400      -30
                         ``error_parity``
south inputs             ``bist_valid``, ``bist_write``,               520      0
                         ``bist_address``, ``bist_pattern``,
                         ``bist_clear``, ``bist_end``
south outputs            ``bist_fail``, ``bist_done``                  400      -30
south static inputs      ``mbist_mode``, ``test_mode``                 520      0
scan inputs, shift mode  ``scan_in``, ``scan_enable``                  3,000    0
scan outputs, shift mode ``scan_out``                                  3,000    -30
======================== ============================================= ======== ========

The max figures apply in the func and bist modes (1,176 ps), and the scan
figures in the shift mode (10 ns). ``mbist_mode`` and ``test_mode`` are held
by case analysis in all modes, so their budget matters only to the
constraint check. A negative min output delay means that the slice must
hold the output for that long after the clock edge at its registers.

The inputs of the derivation are ASAP7 RVT figures at the slow corner
(0.63 V, 100 C) from the platform's Liberty and RC settings, and the fast
corner for hold. The line delays were computed with OpenSTA on a register
to register line of BUFx12f repeaters with a distributed RC load for each
segment. LVT is faster, so these figures are conservative for a flow that
lists LVT first.

=================================================== ==========================================
Item                                                Figure
=================================================== ==========================================
M6 wire (horizontal, in the strips)                 11.9 ohm/um, 0.176 fF/um
M7 wire (vertical, in the channels and over slices) 12.5 ohm/um, 0.147 fF/um
M4 and M5 wire                                      20.3 and 19.3 ohm/um, 0.189 and 0.172 fF/um
DFFHQNx2 clock to QN into a BUFx12f, SS             81 to 91 ps
DFFHQNx2 setup at a 66 ps input slew, SS            31 ps
BUFx12f driving 135 um of M6, SS                    46 ps cell, 19 ps wire
540 um of M6, four BUFx12f at 135 um, SS            251 ps
540 um of M6, three BUFx12f at 180 um, SS           244 ps
540 um of M4, five BUFx12f, SS                      338 ps
DFFHQNx2 clock to QN, FF                            36 ps
BUFx4 with a short load, FF                         23 ps
DFFHQNx2 hold, FF                                   6 ps
=================================================== ==========================================

The hop runs on M6 and M7, since M4 costs about 90 ps more over the same
length. Two further terms are assumed. The clock offset between a top
register and the mean arrival at a slice's registers is taken as 40 ps,
because the top's tree reaches each slice's ``core_clk`` pin early by the
slice's insertion delay and that balance is approximate. A register that
drives all eight slices (the timestamp, the configuration bus, the BIST bus
and the reset pipeline) needs one more buffer level, about 30 ps.

An input's max delay is the top register's clock to output plus the hop,
with the 5% late derate, plus the clock offset: 91 + 251 = 342 ps,
342 x 1.05 = 359 ps and 359 + 40 = 399 ps. A margin of 20% gives 480 ps. A
broadcast input adds the buffer level: (399 + 30) x 1.2 = 515, so 520 ps.
An output's max delay is the hop from the pin, where the first repeater is
placed, plus the setup of the top register, with the derate and the offset:
(251 + 31) x 1.05 + 40 = 336 ps, and with about 20% margin 400 ps.

For hold, an input arrives no earlier than 36 + 23 - 40 = 19 ps after the
edge, which is rounded down to 0 ps. The top register needs an output held
for 6 + 40 - 23 = 23 ps, which is rounded to -30 ps.

This leaves the slice 1,176 - 35 - 480 = 661 ps from an input pin to its
input register and 1,176 - 35 - 400 = 741 ps from an output register to its
pin. A pin buffer, up to 120 um of M4 or M5 and a register take about
110 ps on the input side and about 170 ps on the output side. The slice
keeps most of its share as margin on purpose, because the top's wire is
the less certain part of each hop.

At the present outline a lane hop is up to about 800 um, which is six
BUFx12f segments of about 133 um, or about 377 ps of line at SS. The same
arithmetic gives (91 + 377) x 1.05 + 40 = 531 ps for an input, so 640 ps
with the 20% margin, and (377 + 31) x 1.05 + 40 = 468 ps for an output, so
560 ps. The broadcast inputs keep 520 ps, because the column stages of the
top register them above each slice column, which leaves a hop of about
130 um. The slice then keeps 1,176 - 35 - 640 = 501 ps on the input side
and 581 ps on the output side, still several times the 110 ps and 170 ps
it needs. The present outline's hop of about 840 um takes about 396 ps
of line, so an input needs (91 + 396) x 1.05 + 40 = 551 ps and an output
(396 + 31) x 1.05 + 40 = 488 ps, which the 640 ps and 560 ps budgets hold
with 16% and 15% of margin instead of 20%.

============== =============== ===============
Group          540 um hop      800 um hop, in
                               the constraints
============== =============== ===============
west inputs    480 ps          640 ps
west outputs   400 ps          560 ps
east outputs   400 ps          560 ps
broadcast      520 ps          520 ps
north, south   400 ps          400 ps
outputs
============== =============== ===============

The slice constraints and the slice's sign-off configuration carry the
800 um figures. The top's placement does not yet hold them at the far
slices. Its repair stops once a whole path from a station register to a
slice register has positive slack, so it leaves slow repeaters on a hop
whose slice side is short. In ``top_place_8`` the west input
``u_slice_7/free_credit`` arrived at 693 ps and the hop from
``u_slice_3/enq_credit`` to its station register took 602 ps, on
placement parasitics with ideal clocks. The flat timing check of the
budgets in every position stays open until the top is constrained to them.

In the shift mode a scan hop is at most one hop of this kind at 100 MHz, so
3,000 ps on each side of a 10 ns cycle leaves both levels more than 6 ns.

Dequeue latency
---------------

A dequeue request passes five registers between the pins. The cycle counts
are the same for all slices, because each hop fits in one cycle at the
farthest position.

====== ============================================ ==========================
Edge   Register                                     Budget of the hop into it
====== ============================================ ==========================
0      scheduler launches ``deq_valid``             
1      top west station captures ``deq_*``          590 ps input delay at the
                                                    top pin
2      slice input register                         640 ps at the slice pin
3      head-table read address captured             1,176 - 35 - 55 - 40
                                                    = 1,046 ps after the register
4      slice output register (``ptr_*``)            1,176 - 35 - 240 - 30 - 40
                                                    = 831 ps after the macro
5      top east station                             560 ps at the slice pin
6      receiver captures ``ptr_valid``              530 ps output delay at the
                                                    top pin
====== ============================================ ==========================

The response is captured at edge 6, which uses 6 of the 9 cycles that the
egress scheduler allows. The three spare cycles can take a parity check or
another station outside the head loop, but not inside it. The bench
figure ``dequeue_latency_max`` counts from the edge that launches
``deq_valid`` at the west pins to the edge that captures ``ptr_valid`` at
the east pins. It measured 6 cycles at commit 56f8c42 (sign-off run
``so_top3``, design and bench only). The cycle count is measured on RTL,
and the hops that it rests on are not yet timed in the top.

Head loop
---------

The head loop is a head-table read, a link read at the next head and a
head-table write, in three cycles that are never stretched, because the
scheduler may request one queue every third cycle. Each of its two hops
runs from a macro output to a macro input, which leaves
1,176 - 35 - 240 - 55 - 40 = 806 ps.

The terms are the period, the setup uncertainty, the macro clock to output
(218 ps with the 10% derate), the macro setup (50 ps with the derate) and
the 40 ps of setup slack that the specification demands on each path into
or out of a macro. The 806 ps cover logic, wire and skew. At 12 to 15 gate
levels between registers they leave room for the bank decode, the fixed
dequeue priority of the link arbiter and the BIST collar mux. The 40 ps
margin is checked on the routed database by a project script, because the
sign-off command does not measure it.

The flow repairs setup with the macros' delays and checks derated so that
their paths keep 40 ps at the clock tree stage (``slice_cts_3``: +47.9 ps
in and +40.5 ps out, estimates). On the routed slice of ``slice_route_4``
the head table's output path to ``u_link_arbiter.deq_bypass_q`` keeps
27.7 ps on extracted parasitics, so the 40 ps margin is not met there.

Link banks
----------

Each link bank takes one access per cycle, so the four banks offer four
slots per cycle. The arbiter serves the dequeue read first. The enqueue
writes pass through a write buffer per bank, which reads bypass, and a
drop-walk read goes ahead of the buffer's oldest write under the rule
below.

A walk needs the successor from one read before it can issue the next. It
asks for the successor while it decides on the word, so one walk reads one
cell in two cycles, and the walks of different banks read in the same
cycle. A walk frees every expired packet at the head of its queue before it
lets the queue go. The drop rate is therefore the
smallest of DROP_WALKS / 2 cells per cycle, the slots left over and the two
free ports of the walks, and at most one packet per cycle is reported on
``drop_``. The table counts slots and is an estimate. The measured rates
follow it.

=============================== ======== ========= ============== ==========================
Traffic                         Dequeue  Enqueue   Left for walks Cells dropped per cycle,
                                reads    writes                   DROP_WALKS = 8 (4)
=============================== ======== ========= ============== ==========================
full rate both ways             1        2         1              1 (1)
80% dequeue, full enqueue       0.8      2         1.2            1.2 (1.2)
no dequeue, full enqueue        0        2         2              2 (2)
=============================== ======== ========= ============== ==========================

``scripts/drop_rate.sh`` builds the bench at each DROP_WALKS and times
the walks as they drop about 830 queued cells of one class (packets of 1
to 8 cells in 16 queues of one slice), with no other traffic and with the
scheduler taking 80% of the dequeue slots on other queues. The rates are in
cells per cycle, each within about 0.04 (run ``drop_rate_14``):

========== ================= =================
DROP_WALKS No other traffic  80% dequeue load
========== ================= =================
4          1.55              1.17
8          1.77              1.34
16         1.69              1.52
========== ================= =================

With no other traffic the rate stops rising above 8 walks, because the two
free ports of the walks are busy in about three cycles of four, and the
last queues of the drain are walked one context each. Under load more walks
keep taking the link slots that the dequeue and the drains leave.

At full rate three of the four slots are in use, so beyond two or three
walks the banks rather than DROP_WALKS set the drop rate. When a class is
held by the scheduler and ingress keeps sending it at one cell per cycle,
the walks must free at least one cell per cycle to keep up, which needs at
least two walks, and more to catch up after the cells of a timestamp tick
expire together. The bench's held-class check sends class 5 at limit 0 and
full rate to 16 queues with DROP_WALKS = 4, and ingress then never waits
(1,000 enqueues and 1,000 cells back per 1,000 cycles). The figures above count slots over all banks. A walk
waits when its next cell is in a busy bank, and the allocator, which takes
every bank once in each round of four pointers, keeps the banks evenly
used.

Under full traffic a bank's write buffer can stay non-empty for as long as
the traffic lasts, so a walk read that waited for an empty buffer could be
held off without end. The arbiter therefore grants a walk read while the
bank's buffer holds fewer than 7 entries, and above that after the drain
has taken 15 free slots in a row, in both cases when no entry has the
walk's address, as the Thunersee-QM slice chapter states.

Head table ports
----------------

The head table has one read and one write port. Reads go to the dequeue
pipeline first and to the age sweep in the slots it leaves. A request that
the queue state can answer without a read (empty, locked, broken or too
soon) may leave its slot to the sweep, which only adds to the idle slots
counted here. At 80% dequeue load at least 204 of every
1,024 read slots are idle (1,024 x 0.2 = 204.8), against at most 128 heads
to visit, since the sweep skips empty, locked and broken queues without a
read. A head passed over because no walk context is free is visited again
in the next round.

Writes go to the dequeue pipeline first, once for each dequeue that leaves
its queue occupied. The head update store drains on the slots that are
left, and an entry is also absorbed by the queue's next dequeue write. The
store has one entry per queue and cannot fill up, and reads overlay it, so
a late drain changes no result. At full rate every write slot can be taken
by dequeues, and the store then empties only by absorption.

The store has two post ports, one for enqueue and one for the ends of
drop walks. With a single port a walk end took the port from the enqueue,
and every such post stalled an enqueue. With class 5 held and dropped in
``+test=shallow``, the enqueue rate was 961 per 1,000 cycles at commit
7b35371. With the second port it is 999 to 1,000 (commit 56f8c42). The
second port costs about 7,600 cells at synthesis (``slice_place_5``).

Drop walks
----------

The parameter DROP_WALKS (4 to 16) sets the number of walks in flight in
each slice. It is 8 until the first placement, and is then set so that the
placed slice comes nearest 24,000 cells:

::

    C_walk     = (N_8 - N_4) / 4
    DROP_WALKS = round(8 + (24,000 - N_8) / C_walk), limited to 4 to 16

Here N_8 and N_4 are the placed cell counts with 8 and 4 walks, taken from
the first two global placements of qm_slice in the run table. If the slice has more
than 24,000 placed cells at 4 walks, DROP_WALKS is 4 and the planned size
and the outline are corrected from that count.

Only DROP_WALKS = 8 was placed, so the first synthesis counts stand in for
N_8 and N_4. The units of a hierarchical generic synthesis show where the
size lies:

============================== ============== =========================================
Figure                         Value          Run
============================== ============== =========================================
N_8 (synthesis)                60,122         flow's first synthesis, RTL before 1c4b4a2
N_4 (synthesis)                59,463         same RTL and flow
C_walk                         about 150      both of the above, and the units below
DROP_WALKS                     4              the rule above (the formula gives far below 4)
============================== ============== =========================================

================================= ======================== 
Unit (commit 7ca40fd)             Generic cells
================================= ======================== 
head update store                 18,027
queue state                       16,863
write buffers                     4 x 4,199
free list                         13,254
drop walks (8 contexts)           1,174
enqueue                           1,074
age sweep                         1,025
slice in all                      71,226
================================= ======================== 

The walks are under 2% of the slice, so the slice is far above 24,000 cells
at every legal DROP_WALKS. DROP_WALKS is 4 from commit 56f8c42, and the
planned size is about 60,000 to 70,000 placed cells, from the placed counts
in Floorplan. Link banks gives the drop rate at 4, 8 and 16 walks.

Power and IR drop
-----------------

The specification allows 3% of static drop on each rail, and the drops of
the two levels add. The share is 1.0% inside a slice and 2.0% at the top,
with 2.0 mW for each SRAM.

A slice uses M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top joins the slices with M7 straps (0.544 um, a VDD and VSS pair
every 10.8 um) and carries a mesh on M8 and M9, fed by VDD and VSS bumps
40 um apart on each rail. Each bump is a 16 um pad on the M9 straps, and a
row of bumps lies over each row of slice macros. M8 and M9 carry no signal,
and the kit allows them 2 um at most, so the mesh takes more straps rather
than wider ones: four M9 straps of 1.6 um on a 4 um pitch under each column
of pads, and an M8 pair of 1.6 um every 10.8 um. The first routed top
(``top_route_2``) had one M9 strap of each rail under each column and an M8
pair every 21.6 um.

=============================== ============ ===================================
Item                            Estimate     Basis
=============================== ============ ===================================
slice SRAMs                     12 mW        6 x 2.0 mW
slice logic                     about 12 mW  clock on 12,600 flops, 10% activity
slice                           about 24 mW
top                             about 10 mW  3,800 flops and the lane wires
whole design                    about 200 mW
power density                   0.66 W/mm2   over 867.02 x 346.95 um
drop inside a slice             about 0.2%   rails and straps by hand
drop at the top                 about 0.3%   scaled from a bump pitch of 50 um
=============================== ============ ===================================

The slice logic scales the first estimate (8 mW on 8,600 flops) by the
measured flop count. The top figure scales the sign-off command's note on
ASAP7 (1.3% at 1.6 W/mm2 with bumps 50 um apart and feed points on the
straps under a 16 um pad) by the square of the bump pitch and by the power
density: 1.3 x (40/50)^2 x 0.66/1.6 = 0.3%. Both levels are measured
by the sign-off ``ir`` check, the top with the bumps given as its sources.
The figures in the table are the estimates made before layout. The
measured figures, from the sign-off runs with the bench's workload:

=============================== ============ ===================================
Item                            Measured     Run
=============================== ============ ===================================
slice                           45.80 mW     so_slice_6b
top's own cells                 13.4 mW      so_top_10
drop inside a slice             0.70% VDD,   so_slice_6b
                                0.73% VSS
drop at the top                 1.06% VDD,   so_top_10 (3.40% and 3.46% in
                                1.29% VSS    so_top_ir, with one M9 strap a
                                             rail under each column of pads
                                             and M8 pairs 21.6 um apart)
both levels together            1.76% VDD,   slice of so_slice_6b (0.70% and
                                2.02% VSS    0.73%) and top of so_top_10
=============================== ============ ===================================

Scan
----

Each slice has 8 chains and the top has 4, each within 10% of the longest
chain at its level. Chains are stitched to equal length within a few
flops, so that an ECO that adds flops still keeps the 10% rule.

========= ========== ========================== ============================
Level     Chains     Length (flops)             Run
========= ========== ========================== ============================
qm_slice  8          1,514 each                 slice_route_11 (RTL c26aa13)
qm_top    4          958 each, one lockup latch top_route_5
========= ========== ========================== ============================

Both levels are within 1 flop of their longest chain. At 100 MHz the
longest chain loads in about 15 us. The slice's chains are stitched by
location at placement and then, once the clock tree is built, each chain
is walked again leaf by leaf, nearest flop first, keeping its ends and
members. The project's scan check shifts a pattern through every chain of
the routed netlists. The slice has only
``core_clk`` flops, so its chains need no lockup latch. At the top the
``fabric_clk`` flops sit together at the end of one chain, and that chain
crosses from ``core_clk`` once, through a lockup latch (DLLx1). No chain
ends on the first stage of a synchronizer. ASAP7's scan flop SDFHx1 has only
an inverted output, so the data inverts at each flop, and the scan chain
list gives each chain's order for the pattern tools. The top's
``slice_scan_in[8*s +: 8]`` and ``slice_scan_out[8*s +: 8]`` connect
straight to the chains of ``u_slice_s``.

Threshold voltage mix
---------------------

LVT is unrestricted and SLVT may be at most 32% of the cells of each
level. Synthesis maps to LVT and RVT, with LVT first so that flops and
clock buffers are LVT. SLVT is allowed only in timing repair after
placement, and the flow stops the swap at the 32% share. The share is
counted on the routed database by a project script,
because the sign-off command does not count it. The shares on the routed
databases:

========= ============ ==================================
Level     SLVT share   Run
========= ============ ==================================
qm_slice  0.5%         slice_route_4c
qm_top    0.6%         top_route_5
========= ============ ==================================

Memory BIST
-----------

The sequencer runs one March C- with a solid and a checkerboard background
over all 48 macros in parallel. Each address takes 10 operations, so a run
is 10 x 256 x 2 = 5,120 operations at one per cycle. The BIST bus passes a
register in the south strip and the slice input register, and each compare
lands one macro access after its read, which adds a few tens of cycles of
fill and drain. A run therefore takes well under the 6,000 cycles that the
interface allows and the 20,000 of the specification. The table macros
ignore the upper 128 addresses.

The collar muxes sit on the same macro pins as the bank and read-port
arbitration, so the bist mode must meet the same 40 ps macro margin as the
func mode. The bench run ``+test=bist`` prints ``FIGURE bist_cycles``,
which measured 5,130 cycles at commit 56f8c42 (``so_top3``). The bist mode
has not been timed.

What has been run
-----------------

The line delays in the Slice port budgets were computed with OpenSTA from
the kit's Liberty and RC figures. The flow runs below are recorded in
``runs/``, and the bench figures come from a sign-off run of the design and
bench groups only. Timing at the slow corner rests on the SRAMs'
typical-only views with a 10% derate, and the top's runs rest on the
slice's abstract, so their figures are estimates.

==================== ============ =============================================
Run                  Commit       Result
==================== ============ =============================================
slice_place_5        56f8c42      67,300 placed cells, 48.5%, WNS -6.5 ps,
                                  ideal clocks
slice_cts_3          4541bc6      WNS 0.0 ps, hold 0.0 ps at FF, macro paths
                                  +47.9 ps in and +40.5 ps out (estimate)
slice_route_3        13ddc48      routed, WNS +7.4 ps, hold -7.6 ps at FF
slice_route_4        90156d1      76,879 cells, 52.5%, routed with 0
                                  violations, WNS +11.5 ps, hold +6.4 ps at
                                  FF, macro margin 27.7 ps
so_slice_1           90156d1      full sign-off of the routed slice: 27 checks
                                  pass, one slew miss, faults and record open
top_place_9          b97a09a      20,025 cells, 76.0%, WNS +129.1 ps
top_cts_5            b97a09a      25,448 cells, WNS +35.8 ps, hold +9.5 ps at FF
top_route_1          b97a09a      global route stopped with GRT-0228,
                                  -272.3 ps before repair
slice_route_4c       250f20f      routed repair with the macro margin, macro
                                  paths 40.3 ps or more
so_slice_3           250f20f      full sign-off of the routed slice: 28 checks
                                  pass, faults open
top_route_2          1fd70ad      routed on the routed slice views, 26,994
                                  cells, setup -6.2 ps, hold -29.3 ps at SS
so_top_2             1fd70ad      full sign-off of the routed top, with the
                                  misses listed in the pending list
slice_route_5        19cf7d1      area recovery of the routed slice (438 hold
                                  buffers out); its detailed route did not
                                  converge and stopped with DRT-1231, not
                                  adopted
top_route_3          19cf7d1      register tree padded at its nodes: port
                                  registers within 43 ps, but global route
                                  stopped at -69.3 ps on the far lanes
top_route_4          19cf7d1      fabric_clk balanced for shift, denser M8 and
                                  M9: shift hold met between the domains, IR
                                  drop 1.68% and 1.84% at the top
                                  (``so_top_4t``); slew margins in the routed
                                  repair cost the far lanes 105.4 ps
top_route_5          dc90e77      routed repair without the margins: 27,261
                                  cells, setup -72.5 ps in the flow
so_top_5             dc90e77      sign-off of the routed top, every check but
                                  drc; ``so_top_5_drc`` runs drc
top_route_6          fac3020      slice clock pins trimmed on global route
                                  parasitics, clock wires estimated as M7,
                                  register tree padded: 26,085 cells, setup
                                  -17.4 ps in the flow
so_top_6             fac3020      sign-off of the routed top, every check but
                                  drc: hold met in every mode and corner,
                                  setup -17.4 ps on one lane endpoint;
                                  ``so_top_6_drc`` runs drc
top_route_7          fde6102      second routed repair pass on the first
                                  pass's extraction: 26,126 cells, setup
                                  -1.1 ps, 22 slew misses
so_top_7             fde6102      sign-off of the routed top, every check but
                                  drc: hold met in every mode and corner,
                                  setup -1.1 ps on one lane endpoint;
                                  ``so_top_7_drc`` runs drc
==================== ============ =============================================

Flat timing across both levels, with extracted parasitics of every slice
copy, was run on the netlists of ``so_slice_3`` and ``so_top_7`` (func,
shift and bist at SS and FF, 71 misses). OpenSTA times a net that crosses
a slice pin on the parasitic network of its top net, and the top's
extraction holds neither the driver nor the loads inside the slice, so the
check now stitches each slice port's network into the top's net at the pin
before it times (1,200 pins). Without that, every boundary net had been
timed on pin capacitances alone, which gave the -106.7 ps of hold at SS
into the drop counters of ``so_top_6``; the same path reads +22.1 ps
stitched. On ``so_top_5`` the check had shown ``u_slice_3``'s registers
clocked about 300 ps before the top's, since the clock tree stage balanced
the slice pins on placement estimates; the flow now trims them on global
route parasitics, and the slices' mean register arrivals at SS spread over
96 ps (866 to 962 ps). The worst setup is now -168.8 ps at SS on the slice
scan inputs into ``u_slice_7``, where the top's BUFx3 input buffer drives
68.7 fF through the top and on inside the slice to its first hold buffer
(1.2 ns of slew), a wire that neither level's sign-off sees whole. Hold is
-7.3 ps at SS and -4.3 ps at FF. The slice budgets of the slice's
constraints (480 ps in, 400 ps out) are not held where the slices stand.
The scan shift simulation passes on both routed levels, 68 chains at the
top with the slices' own.
