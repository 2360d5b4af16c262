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

================= ========== ======================================================
Unit              Clock      Contents
================= ========== ======================================================
qm_lane_station   core_clk   one per lane, the west and east boundary registers
qm_ahb_slave      fabric_clk AHB-Lite protocol, address decode, ID and STATUS
qm_registers      both       the register crossing and the core-domain registers
qm_timestamp      core_clk   divide-by-64 prescaler and the 16-bit timestamp
qm_drop_counters  core_clk   64 counters of 32 bits, one incrementer per slice
qm_bist_sequencer core_clk   March C- over all 48 macros, results and cycle count
qm_core_reset     core_clk   reset synchronizer, stretch and the slice reset pipeline
================= ========== ======================================================

Synthesized alone with Yosys and mapped to the ASAP7 RVT cells at the slow
corner, the top holds about 14,000 cells of its own, of which 3,251 are
flip-flops. The drop counters account for about 10,900 cells (2,080 flops),
since every counter bit needs its own reset and enable gating. The
registers and the crossing take about 1,350 cells, the BIST sequencer about
600 and the eight stations about 840. These figures come from a generic
mapping and will move with the flow's settings.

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

The stations reset with the slices, on the slice reset described below.
While it is asserted, the valid, credit and ``ptr_`` outputs are 0. The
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
core-domain register, core out of reset     7 wait states (8 if a synchronizer resolves late), OKAY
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
the request, copies the held registers into its own in the next cycle,
executes the access in the cycle after, and in the same edge loads the read
data into ``read_hold`` and raises ``handshake_acknowledge``. The fabric
side synchronizes the acknowledge, takes ``read_hold`` into
``response_data``, answers the slave and drops the request. The core side
then drops the acknowledge, and the fabric side starts no new request until
it has seen the acknowledge low. The held registers on both sides have no
reset.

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
reset for 16 more cycles, and two pipeline registers carry it to the
``core_rst_n`` pins of all eight slices. ``core_ready`` is a copy of the
last pipeline stage and feeds STATUS.core_ready. The table counts core
clock edges from the rising edge of the pin.

================================================== ===========================
Event                                              Edge
================================================== ===========================
synchronizer output released                       2
top core logic released (``core_reset_n``)         18
slice ``core_rst_n`` pins and ``core_ready`` high  20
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
``cfg_data`` from its own registers, and one register drives all eight
slices. A write to CONTROL or to a class limit sets all eight valid bits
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

The write reaches the slice pins on the core edge that ends the access, the
same edge that raises the acknowledge. The AHB transfer completes at least
four fabric cycles later, so every slice holds the new value at its pins
before the master sees the write done.

Timestamp
---------

The prescaler counts core cycles from 0 to 63, and the timestamp advances
on the edge on which the prescaler reads 63. Both are 0 after a core reset,
so the first tick comes 64 cycles after ``core_reset_n`` is released. One
register drives ``timestamp`` to all eight slices.

Drop counters
-------------

Each slice reports at most one drop per cycle on ``drop_valid`` and
``drop_class``. The top registers the report and, on the next edge, adds 1
to the counter of that slice and class through the slice's one
incrementer. A drop reported on edge ``t`` at the slice pins is counted on
edge ``t + 2``. The counters wrap at 2^32 and clear on a core reset.

A DROP_COUNT read selects the counter in the cycle in which the core side
executes the access and copies it into ``read_hold``, which then crosses as
held data. The value returned is thus the counter in that one core cycle,
and it does not move while the fabric side takes it. ``error_parity`` is
registered in the same way before it sets PARITY_STATUS.

Memory BIST
-----------

The sequencer starts when BIST_CONTROL.start is written while
``mbist_mode`` is 1 and no run is busy. It drives one operation per cycle
on the bist bus, and one register drives each bus signal to all eight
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
registers once. The sequencer takes a slice's six flags in the first cycle
in which it sees that slice's ``bist_done`` high after ``bist_end``. The
flags must therefore be final when ``bist_done`` rises, and ``bist_done``
may be a level or a pulse. When all eight slices have answered, BIST_STATUS
shows done and the result registers hold flag ``6*s + m`` for macro ``m``
of slice ``s``.

BIST_CYCLES counts core cycles from the edge that accepts the start to the
edge that sets done. With ``d`` the cycles from ``bist_end`` at the slice
pins to ``bist_done`` at the slice pins,

    BIST_CYCLES = 5,125 + d.

For example, ``d`` = 5 gives 5,130 cycles. The
interface bound of 6,000 cycles holds for any ``d`` up to 875. A core reset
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

Scan
----

``scan_out`` and ``slice_scan_out`` are driven 0 in the RTL, and the slices'
``scan_out`` pins are left for the flow, which stitches the four top chains
and the 64 slice chains to these ports. ``scan_in`` is not read in the RTL.
