Thunersee-QM top
================

The top level (``qm_top``) joins the eight slices ``u_slice_0`` to
``u_slice_7`` to the chip. It registers every lane at the west and east
edges, serves the registers over AHB-Lite on ``fabric_clk``, and keeps the
timestamp, the drop counters, the reset sequence and the memory BIST
sequencer on ``core_clk``. The slices are instantiated with no parameter
override. What software and the traffic ports see is specified in the
Thunersee-QM interface, and this chapter describes how the top produces it.

Units
-----

==================== ========== =======================================================================
Unit                 Clock      Contents
==================== ========== =======================================================================
qm_lane_station      core_clk   one per lane, the west and east boundary registers
qm_ahb_slave         fabric_clk AHB-Lite protocol, address decode, ID and STATUS
qm_registers         both       the register crossing and the core-domain registers
qm_timestamp         core_clk   divide-by-64 prescaler and the 16-bit timestamp
qm_drop_counters     core_clk   eight counter banks and the second stage of the read
qm_drop_counter_bank core_clk   one per slice, eight 32-bit counters and the first read stage
qm_column_stage      core_clk   one per slice column, the registers between the top and its two slices
qm_bist_sequencer    core_clk   March C- over all 48 macros, results and cycle count
qm_core_reset        core_clk   reset synchronizer, stretch and the first reset pipeline stage
==================== ========== =======================================================================

Synthesized with the flow's own script (LVT and RVT cells at the slow
corner, the slice as a black box), the top holds 15,201 cells of its own,
of which 3,809 are flip-flops. The drop counter banks account for about
12,700 cells (2,336 flops), since every counter bit needs its own reset and
enable gating. These figures move with the flow's settings, and placement
adds buffers (the first placement held 21,913 cells against 14,340 from
synthesis).

Lanes and stations
------------------

Lane ``s`` of every top port is bits ``[s*W +: W]`` and is served by
``u_slice_s``. Each station (``gen_lane[s].u_station``) adds one
register on every lane signal, in each direction:

- west inputs ``enq_*``, ``deq_*`` and ``free_credit`` are registered before they reach the slice,
- west outputs ``enq_credit``, ``deq_credit``, ``free_valid`` and ``free_cell`` are registered after the slice,
- east outputs ``ptr_*`` are registered after the slice.

A dequeue request therefore passes five register edges, as the table shows.
You capture the response at the east pins on the sixth edge, which is the
DEQ_LATENCY of 6.

==== =================================================
Edge Register
==== =================================================
1    west station captures ``deq_valid`` and ``deq_queue``
2    slice input register
3    head-table read address
4    slice output register (``ptr_*``)
5    east station drives the east pins
==== =================================================

The stations reset with the slices. The west registers take the reset
copy of column 0 and the east registers that of column 3, since those
copies are placed nearest the two edges. While the reset is asserted, the
valid, credit and ``ptr_`` outputs are 0. The
data registers toward the slice have no reset, because the slice ignores
them without a valid.

Register access
---------------

``qm_ahb_slave`` takes an address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high and its own ``hreadyout`` is high. A transfer of a
size other than 32 bits, an unaligned address or an address outside the
map is answered with the two-cycle ERROR response at once. ID and STATUS
live on the fabric side and are answered with no wait states. Every other
register lives in the core domain and is passed to ``qm_registers``, which
carries it across the crossing and answers OKAY or ERROR.

=========================================== ==============================================
Transfer                                    Data phase
=========================================== ==============================================
ID or STATUS                                no wait states, OKAY
core-domain register, core out of reset     8 to 10 wait states (see Clock crossings), OKAY
core-domain register, ``core_ready`` low    3 wait states, then the two-cycle ERROR
bad size, alignment or address              the two-cycle ERROR
=========================================== ==============================================

A write to ``CLASS_LIMIT_c`` stores the written word if it is at most
32,767, and 32,767 for any larger 32-bit value, so a write of 0x10000
stores 32,767 as well. The slice receives the stored value.

Clock crossings
---------------

The register crossing is a four-phase handshake with held data. The fabric
side loads the transfer into ``held_write``, ``held_address`` and
``held_data`` and raises ``handshake_request``. The core side synchronizes
the request and copies the held registers into its own. It then waits three
cycles (states ``SELECT``, ``SNAPSHOT`` and ``COLLECT``) for the drop counter
read, whose class is registered beside each bank before the bank takes the
counter, executes the access on the fourth edge, and on that edge loads the read data into
``read_hold`` and raises ``handshake_acknowledge``. Writes wait as well, so
every core-domain register takes the same time. The fabric
side synchronizes the acknowledge, takes ``read_hold`` into
``response_data``, answers the slave and drops the request. The core side
then drops the acknowledge, and the fabric side starts no new request until
it has seen the acknowledge low. The held registers on both sides have no
reset.

The wait states of a core-domain access follow from this sequence, for a
fabric clock period of 2,400 to 2,600 ps and a core clock period of 1,170
to 1,182 ps. The request rises two fabric edges after the address phase is
taken. The acknowledge rises six core edges after the first core edge that
samples the request, 7.02 to 8.27 ns after the request, so the fabric
synchronizer first samples it three or four fabric edges after the request.
``hreadyout`` rises three fabric edges later, which gives 2 + 3 + 3 = 8 or
2 + 4 + 3 = 9 wait states. The acknowledge falls two to three core periods
after the request falls, and the fabric synchronizer first samples it low
one or two fabric edges after the request falls. In the second case, an
access whose address phase is taken on the edge that completes another
core-domain access raises its request one fabric cycle late, for 8 to 10
wait states. A synchronizer that resolves late delays its signal by one
cycle of its own clock and so adds at most one wait state.

================================================ ========== ========== ===========================================
Signal                                           From       To         Scheme
================================================ ========== ========== ===========================================
``handshake_request``                            fabric_clk core_clk   synchronizer ``u_request_sync``
``handshake_acknowledge``                        core_clk   fabric_clk synchronizer ``u_acknowledge_sync``
``core_ready``                                   core_clk   fabric_clk synchronizer ``u_core_ready_sync``
``mbist_core``                                   core_clk   fabric_clk synchronizer ``u_mbist_sync``
``held_write``, ``held_address``, ``held_data``  fabric_clk core_clk   held data, enabled by ``u_request_sync``
``read_hold``                                    core_clk   fabric_clk held data, enabled by ``u_acknowledge_sync``
``core_rst_n``                                   pin        core_clk   reset, through ``u_core_reset.u_sync``
================================================ ========== ========== ===========================================

All instances are under ``u_registers`` unless the table says otherwise.
``u_request_sync`` is reset by the top's core reset (``u_core_reset.core_reset_n``),
which gates its first stage, and the fabric synchronizers by
``fabric_rst_n``. ``mbist_mode`` and ``test_mode`` are static in every mode.

A fabric reset clears the slave and the fabric side of the crossing but not
the held data, so a write whose request the core side has already seen
lands with its own value, and one it has not seen is lost whole. Two rules
keep a request from before the reset from being taken for a new one:

- ``u_acknowledge_sync`` resets to 1, so the fabric side waits for the acknowledge to be seen low,
- the fabric side waits four cycles after the reset before it trusts the acknowledge at all.

An AHB transfer in the first cycle after ``fabric_rst_n`` rises is taken.
If it is a core-domain transfer, the wait states last until these rules are
met.

A core-domain transfer is refused while ``core_ready`` is low at the fabric
side. If the core enters reset while a request is raised, the fabric side
sees ``core_ready`` fall, drops the request and answers ERROR, unless the
acknowledge arrives first.

Reset sequencing
----------------

``core_rst_n`` asserts asynchronously into ``qm_reset_sync`` and is
released through its two flip-flops. A counter then holds the top's core
reset for 16 more cycles. Two pipeline registers carry it to the slices:
``column_reset_n`` in ``qm_core_reset``, then one copy in each column stage,
which drives the ``core_rst_n`` pins of that column's two slices, its two
drop counter banks and (in columns 0 and 3) the stations. ``core_ready`` is
registered from ``column_reset_n`` and feeds STATUS.core_ready. The table counts core
clock edges from the rising edge of the pin.

================================================== ===========================
Event                                              Edge
================================================== ===========================
synchronizer output released                       2
top core logic released (``core_reset_n``)         18
slice pins, banks, stations and ``core_ready``     20
STATUS.core_ready read as 1                        2 to 3 fabric cycles later
================================================== ===========================

On assertion the top's core logic enters reset on the first edge and the
slice pins on the third. The slice reset therefore lasts at least 18
cycles, even for a short pulse on the pin. The stretch is sized for two
reasons. Sixteen cycles are at least the depth of the reset pipeline plus
two for any pipeline of up to 14 stages, and the top uses two of them, so
the slice may register its reset up to 12 more times. The fabric side also
sees ``core_ready`` fall and drops its request within about 14 ns, while
the core side of the crossing stays in reset for at least 20 ns. A
withdrawn request is therefore never executed after the reset.

After the release, each slice clears its tables and grants its credits
itself. The stations leave reset with the slices. In ``test_mode`` the
synchronizer passes ``core_rst_n`` straight through, so that scan controls
the reset. ``mbist_mode`` goes to every slice as it is, and the slice holds
its own functional logic in reset with it. The top's stations, timestamp
and counters keep running in BIST mode.

``fabric_rst_n`` is used directly as a synchronous reset on ``fabric_clk``
by the slave and the fabric side of the crossing.

Configuration bus
-----------------

``qm_registers`` drives ``cfg_valid[7:0]``, ``cfg_address`` and
``cfg_data`` from its own registers into the four column stages, which
register them again above each column. A write to CONTROL or to a class limit sets all eight valid bits
for one cycle. A write to PARITY_INJECT sets the valid bits of the slices
in its mask, with ``cfg_address`` 9 and ``cfg_data`` 1, and a mask of 0
sends nothing.

====================== =========== =============================
Register written       cfg_address cfg_data
====================== =========== =============================
CLASS_LIMIT_c          c           the stored limit
CONTROL                8           ``{15'd0, sweep_enable}``
PARITY_INJECT          9           1, to the slices in the mask
====================== =========== =============================

The write reaches the slice pins one core edge after the edge that raises
the acknowledge. The AHB transfer completes at least four fabric cycles
after that edge, so every slice holds the new value at its pins before the
master sees the write done.

Timestamp
---------

The prescaler counts core cycles from 0 to 63, and the timestamp advances
on the edge on which the prescaler reads 63. Both are 0 after a core reset,
so the first tick comes 64 cycles after ``core_reset_n`` is released. The
column stages register ``timestamp`` once more, so the slices see each tick
one cycle after the counter.

Drop counters
-------------

Each slice has its own bank (``u_drop_counters.gen_bank[s].u_bank``) of
eight 32-bit counters, one per class, each with its own incrementer. An
incrementer per counter came out smaller at ASAP7 than one shared
incrementer whose read and write are split over two cycles (1,582 against
1,604 cells per bank), and it needs no bypass for back-to-back drops of one
class. The bank first registers the slice's ``drop_valid`` and
``drop_class`` and then counts, so a drop reported on edge ``t`` at the
slice pins is counted on edge ``t + 2``, and a drop in every cycle is
counted in every cycle. The counters wrap at 2^32 and clear with the slices
of their column.

A DROP_COUNT read passes three registers, and the core side of the
crossing waits for them before it takes ``read_hold``.

==== ======================================================================
Edge Register
==== ======================================================================
0    ``operation_address`` captures the held transfer
1    the bank of slice ``s`` takes the counter of class ``c`` (the snapshot)
2    ``u_drop_counters.read_count`` takes the bank of slice ``s``
3    ``read_hold`` takes the value and the acknowledge rises
==== ======================================================================

Every stage moves all 32 bits on one edge, so the value returned is the
counter as it stood in the one cycle before edge 1. Since a drop counts one
cycle after it is reported, no read can tell the extra register from a
later report.

Column stages
-------------

Each slice column ``c`` holds slices ``c`` (south row) and ``c + 4`` (north
row). A column stage (``gen_column[c].u_stage``) registers every signal
between the top's sources and those two slices once, so that no signal
crosses the die in one cycle.

================================ ========= ===============================
Signals                          Direction Stage registers
================================ ========= ===============================
``core_rst_n`` of both slices    out       1 (after ``column_reset_n``)
``timestamp``, ``cfg_*``         out       1
``bist_*`` bus                   out       1
``error_parity``                 in        1, then ``parity_event``
``bist_fail``, ``bist_done``     in        1, then the sequencer's own
``drop_valid``, ``drop_class``   in        the bank's event register
================================ ========= ===============================

The four stages copy the same sources, so the registers carry the
``keep`` attribute, without which synthesis merges them into one. They have
no reset, because the slices stay in reset until every stage has copied
the reset values of its source. The stage registers have no fence of their
own (see Floorplan). The returned ``bist_fail`` and ``bist_done`` registers
are placed in the sequencer's fence.

Memory BIST
-----------

The sequencer starts when BIST_CONTROL.start is written while
``mbist_mode`` is 1 and no run is busy. It drives one operation per cycle
on the bist bus, which the column stages register once more for their
slices. Every slice applies the operation to its six macros at once.

============ ===================================================================
Signal       Use
============ ===================================================================
bist_clear   high for the one cycle before the first operation
bist_valid   high with every operation
bist_write   write, else read and compare
bist_address word address, 0 to 255, in the element's direction
bist_pattern ``[1]`` checkerboard background, ``[0]`` inverted data
bist_end     high for the one cycle after the last operation
============ ===================================================================

A run is the solid background and then the checkerboard background. Each
applies the six March C- elements below, and within an element every
address gets its operations in consecutive cycles.

======= ========= ==========
Element Direction Operations
======= ========= ==========
1       up        w0
2       up        r0, w1
3       up        r1, w0
4       down      r0, w1
5       down      r1, w0
6       up        r0
======= ========= ==========

A background takes 256 x 10 = 2,560 operations, so the run sends 5,120.
Each slice answers with ``bist_fail[5:0]`` and ``bist_done``, which the top
registers twice, in the column stage and in the sequencer. The sequencer takes a slice's six flags in the first cycle
in which it sees that slice's ``bist_done`` high after ``bist_end``. The
flags must therefore be final when ``bist_done`` rises, and ``bist_done``
may be a level or a pulse. When all eight slices have answered, BIST_STATUS
shows done and the result registers hold flag ``6*s + m`` for macro ``m``
of slice ``s``.

BIST_CYCLES counts core cycles from the edge that accepts the start to the
edge that sets done. With ``d`` the cycles from ``bist_end`` at the slice
pins to ``bist_done`` at the slice pins,

    BIST_CYCLES = 5,127 + d.

The testbench reads 5,130 cycles, so ``d`` is 3 for the current slice. The
interface bound of 6,000 cycles holds for any ``d`` up to 873. A core reset
clears the results, so you read them before the reset that ends BIST.

Memory wrappers
---------------

``qm_link_ram`` and ``qm_table_ram`` hold the BIST collar of each macro.
While ``mbist_mode`` is 1 the collar drives the macro from the bist inputs,
and otherwise from the functional port, through one multiplexer on each
macro input. The table collar ignores operations with ``bist_address[7]``
set. The write data is the background of the interface's Memory BIST
section, formed from ``bist_address[0]`` and ``bist_pattern``.

On a read the collar registers the expected even and odd bits. On the next
edge it compares them with the macro's registered output and sets
``bist_fail`` on any difference. The flag is sticky, and it is cleared by
``bist_clear`` and in every cycle in which ``mbist_mode`` is 0, which also
gives it a known value after power-up without a reset of its own.

The models in ``rtl/memory`` have exactly the pins of the kit's LEFs and
are used only in simulation.

================== ==================================================================
Model              Behaviour
================== ==================================================================
fakeram7_256x32    on a rising ``clk`` with ``ce_in`` high, writes the whole word if
                   ``we_in`` is high and registers the old word on ``rd_out``
fakeregfile_128x64 on a rising ``wclk`` with ``wen_in`` high, writes the bits set in
                   ``wmask_in``, and on a rising ``rclk`` with ``ren_in`` high,
                   registers the word on ``rdata_out``
================== ==================================================================

A read and a write of the same word on one edge return the old word in both
models. Outputs hold their value while the macro is not enabled. The table
wrapper writes whole words, with ``wmask_in`` tied to all ones.

Common wrappers
---------------

``qm_clock_gate`` instantiates the kit's ``ICGx1_ASAP7_75t_R`` directly, so
synthesis must read the SEQ Liberty as a library before the RTL. For a lint
run you supply a small model of the cell. ``qm_sync_2ff`` is two flops with
a synchronous reset to RESET_VALUE. ``qm_reset_sync`` is the only module
with an asynchronous reset.

Floorplan
---------

The top is a rectangle of 5:2 aspect around the slices, which stand in
four columns and two rows, all in R0. ``u_slice_0`` to ``u_slice_3`` form
the south row from west to east and ``u_slice_4`` to ``u_slice_7`` the
north row, so column ``c`` holds slices ``c`` and ``c + 4``. The channels
between slices are 8 um wide and carry only routing and repeaters. A strip
on each side holds the top's logic, and the flow derives the outline from
the slice's abstract:

=========================== ======================================= ==========
Size                        Derivation                              um
=========================== ======================================= ==========
slice                       abstract of RTL commit c26aa13          204.23 x 136.89
array width                 4 x 204.23 + 3 x 8                      840.92
array height                2 x 136.89 + 8                          281.78
core width                  12 + 840.92 + 12, on the site grid      864.86
die width                   864.86 + 2 x 1.08                       867.02
core height                 867.02 / 2.5 - 2 x 1.08, on the rows    344.79
die height                  344.79 + 2 x 1.08                       346.95
north and south strips      344.79 - 281.78                         63.01
=========================== ======================================= ==========

The north strip takes 30 um and the south strip 32.9 um, which the flow
computes before it rounds the core height up to whole rows, so the north
strip also takes the 0.1 um of rounding. The
strips are sized by the aspect ratio and not by the logic, because the
top's own cells are small beside them. At the floorplan stage the top
holds 2,612 um2 of cells with its scan flops (``top_route_11``), and at 60% all of it would
fit in a strip 5 um tall along the north edge. The north strip is the larger share of the logic because it
holds the drop counters and the registers, and both strips carry the lane
wires of their row, which cannot cross a slice on M2 to M6.

The placed fill of each strip has not been measured. The whole top is at
76.2% after placement in ``top_route_11``, counting the slices.

Fences
~~~~~~

Each group of registers below is kept in an exclusive region together with
the logic cone in front of it. A gate in the cones of two groups stays
free. The floorplan sizes each fence from the cell area of its group at a
density of 30%, and keeps it 3 um inside its strip, so repair buffers that
are placed outside the fence stay near it. Global placement pads every cell
by two sites, so a fence sized at 35% was 46% full against its target of
50%, and the repair inside timing-driven placement had no room to grow a
cell (``top_place_6``).

============= ========================================== ===============================
Fence         Contents                                   Place
============= ========================================== ===============================
``west``      west station registers of all lanes        middle third of the west strip,
                                                         full height
``east``      east station registers (``ptr_*``)         middle third of the east strip,
                                                         full height
``bank_s``    drop counter bank of ``u_slice_s`` with    north strip, east end of the
              its read register                          slice's column, near the slice's
                                                         ``drop_*`` pins
``registers`` AHB-Lite slave, ``qm_registers``,          north strip, west end of
              timestamp, second drop counter read stage  column 2, near the die centre
``bist``      BIST sequencer, returned BIST flags        south strip, die centre
============= ========================================== ===============================

The column stages, the reset pipeline and the clock crossing synchronizers
outside ``qm_registers`` have no fence. Global placement diverges in its
incremental pass (GPL-0304) on fences of a few dozen cells, and each of
these registers has a whole cycle on either side. The channels get no
soft blockage either, because global placement counts it into the fixed
area of every fence and diverges as well.

Note that synthesis names a register after the net it drives, so the
registers on the top's own nets (``ptr_cell``, ``column_timestamp``,
``u_drop_counters.bank_count`` and the like) carry those names. The
floorplan assigns them to fences by these names, and a change in the RTL
that renames a net must be checked in the floorplan log, which counts the
registers left outside the fences. Synthesis also flattens
``bank_count`` with element 0 in the top word, so the floorplan maps bit
ranges to banks in that order, and it stops if any net runs from one bank's
fence into another's.

Power grid
~~~~~~~~~~

The mesh is on M8 and M9, above M7 straps that join the slices' M6 pins.
M9 carries four straps of each rail, 1.6 um wide on a 4 um pitch, under
each column of bumps: VDD strap centres at 22, 26, 30 and 34 um and VSS
strap centres at 42, 46, 50 and 54 um, repeated every 40 um. Every 16 um
bump pad of the integration notes' pattern then lies over the four straps
of its own rail. M8 carries a VDD and a VSS strap, 1.6 um wide, every
10.8 um, and M7 a pair of 0.544 um straps every 10.8 um, with one more
pair beside each slice column's west edge and one in the east strip.

Scan
----

The slices' chains are joined to the top ports in the RTL. Chain ``k`` of
``u_slice_s`` runs from ``slice_scan_in[8*s + k]`` to
``slice_scan_out[8*s + k]`` with no top register on the way, so the tester
shifts the slice chains through the top unchanged. ``scan_out`` is driven 0
in the RTL and ``scan_in`` is not read. The flow stitches the top's own
flops into four chains between these ports after the first global
placement. It walks them in bands 30 um tall, because the fences gather the
flops into a few clusters across the whole die width, and in bands of a few
rows each band would cross the die and hang a wire of up to 800 um on the
output of a flop. The scan input of a flop shares its output with the
function, as the kit's scan flop has only QN.
