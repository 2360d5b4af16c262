Thunersee-QM interface
======================

Thunersee-QM is the queue manager of one traffic-manager pipe. Eight lanes
enter on the west edge, each served by one slice (lane ``s`` by slice
``u_slice_s``). Ingress sends cell descriptors on ``enq_``, the egress
scheduler sends dequeue requests on ``deq_``, the queue manager returns free
cell pointers to ingress on ``free_`` and sends dequeued cell pointers east
to buffer read on ``ptr_``. Software reaches the class limits, the drop
counters, the error status and the memory BIST over AHB-Lite on the north
edge.

This document gives everything that is seen at the ports and registers. The
cycle counts are core-clock cycles at the top pins unless a section says
otherwise.

Parameters
----------

============== ===== ==============================================================
Name           Value Meaning
============== ===== ==============================================================
QUEUES         128   queues per slice (queue number 7 bits)
CELLS          1024  cells per slice (cell pointer 10 bits, ``{bank[1:0], index[7:0]}``)
ENQ_CREDITS    8     enqueue credits each slice grants after a reset
DEQ_CREDITS    8     dequeue credits each slice grants after a reset
FREE_DEPTH_MAX 31    largest free-pointer depth that ingress may grant
DEQ_LATENCY    6     cycles from a dequeue request to its response, top pins
REUSE_DISTANCE 16    least cycles from a cell on ``ptr_`` to the same cell on ``free_``
CLASS_LIMIT_MAX 32767 largest class limit in timestamp ticks
TICK           64    core cycles per timestamp tick
============== ===== ==============================================================

Top-level ports
---------------

Every lane port is a vector of eight lanes. Lane ``s`` occupies bits
``[s*W +: W]`` of a port of per-lane width ``W``.

West edge, from ingress and the egress scheduler:

============== ===== ========= ===============================================
Port           Width Direction Description
============== ===== ========= ===============================================
enq_valid      8     in        enqueue descriptor valid, one credit each
enq_queue      56    in        queue number (7 per lane)
enq_cell       80    in        cell pointer (10 per lane), taken from ``free_``
enq_sop        8     in        cell starts a packet
enq_eop        8     in        cell ends a packet
enq_class      24    in        class of the packet (3 per lane)
enq_credit     8     out       one pulse returns one enqueue credit
deq_valid      8     in        dequeue request valid, one credit each
deq_queue      56    in        queue number (7 per lane)
deq_credit     8     out       one pulse returns one dequeue credit
free_valid     8     out       free cell pointer valid, one credit each
free_cell      80    out       free cell pointer (10 per lane)
free_credit    8     in        one pulse grants one free-pointer credit
============== ===== ========= ===============================================

East edge, toward buffer read. The east port has no backpressure.

============== ===== ========= ===============================================
Port           Width Direction Description
============== ===== ========= ===============================================
ptr_valid      8     out       response to a dequeue request
ptr_cell       80    out       cell pointer, 0 unless a cell is delivered
ptr_sop        8     out       delivered cell starts a packet
ptr_eop        8     out       delivered cell ends a packet
ptr_queue      56    out       queue number of the request
ptr_empty      8     out       response code, see below
ptr_error      8     out       response code, see below
============== ===== ========= ===============================================

North edge, AHB-Lite on the fabric clock:

============ ===== ========= ==================================================
Port         Width Direction Description
============ ===== ========= ==================================================
fabric_clk   1     in        400 MHz, asynchronous to ``core_clk``
fabric_rst_n 1     in        HRESETn, released synchronously to ``fabric_clk``
hsel         1     in        slave select
haddr        12    in        byte address
htrans       2     in        IDLE, BUSY, NONSEQ, SEQ
hwrite       1     in        write transfer
hsize        3     in        transfer size, only 32-bit (2) is accepted
hwdata       32    in        write data, in the data phase
hready       1     in        previous transfer complete
hrdata       32    out       read data
hreadyout    1     out       transfer done
hresp        1     out       0 OKAY, 1 ERROR
============ ===== ========= ==================================================

South edge, clock, reset and test:

=============== ===== ========= ===============================================
Port            Width Direction Description
=============== ===== ========= ===============================================
core_clk        1     in        850 MHz core clock
core_rst_n      1     in        core reset, asserted asynchronously, active low
scan_enable     1     in        scan shift enable
test_mode       1     in        scan test mode, resets bypass their synchronizers
mbist_mode      1     in        memory BIST mode, changed only during core reset
scan_in         4     in        top-level scan chains
scan_out        4     out       top-level scan chains
slice_scan_in   64    in        slice chains, ``[8*s +: 8]`` for slice ``s``
slice_scan_out  64    out       slice chains, ``[8*s +: 8]`` for slice ``s``
=============== ===== ========= ===============================================

Slice ports
-----------

A slice has the west and east ports of one lane as scalars (``enq_valid``,
``enq_queue[6:0]`` and so on, with the same names). At the slice pins the
dequeue latency is 3 cycles: a request launched on edge ``t`` is answered by
``ptr_`` launched on edge ``t + 3``. The top adds one station register on
each side.

============== ===== ========= ===============================================
Port           Width Direction Description
============== ===== ========= ===============================================
core_clk       1     in        core clock, pin at the middle of the west edge
core_rst_n     1     in        synchronous reset from the top, active low
timestamp      16    in        north, current tick, from qm_timestamp
cfg_valid      1     in        north, one configuration write
cfg_address    4     in        north, 0 to 7 class limit, 8 control, 9 parity inject
cfg_data       16    in        north, limit, or [0] sweep_enable, or [0] inject
drop_valid     1     out       north, one dropped packet
drop_class     3     out       north, its class
error_parity   1     out       north, one-cycle pulse per parity error detected
scan_in        8     in        south, scan chains
scan_out       8     out       south, scan chains
scan_enable    1     in        south
test_mode      1     in        south
mbist_mode     1     in        south, holds the functional logic in reset
bist_valid     1     in        south, one march operation
bist_write     1     in        south, write (else read and compare)
bist_address   8     in        south, word address, tables use it below 128
bist_pattern   2     in        south, [0] inverted data, [1] checkerboard background
bist_clear     1     in        south, clears the fail flags
bist_end       1     in        south, last operation of the run has been sent
bist_fail      6     out       south, sticky fail flag per macro
bist_done      1     out       south, every compare of the run is in bist_fail
============== ===== ========= ===============================================

The configuration writes are values, not increments. The slice saturates a
class limit above 32,767 itself as well, so the limit holds whatever writes
it.

BIST data for a word of ``N`` bits at address ``a``: with the solid
background every bit equals ``bist_pattern[0]``, and with the checkerboard
background bit ``i`` equals ``i[0] ^ a[0] ^ bist_pattern[0]``. A read
compares the macro's output with that value one macro access later and sets
the macro's fail flag on any difference.

Credit links
------------

``enq_``, ``deq_`` and ``free_`` are valid/credit links. The sender keeps a
credit count, sends a transfer (valid high for one cycle) only while the
count is above zero, and decrements it for each transfer. The receiver
returns each credit as a one-cycle pulse on the link's credit wire, at most
one per cycle. A transfer sent without a credit is a protocol error and its
outcome is undefined.

========= ============ ============== ====================================
Link      Sender       Receiver       Depth
========= ============ ============== ====================================
enq\_     ingress      slice          ENQ_CREDITS (8)
deq\_     scheduler    slice          DEQ_CREDITS (8)
free\_    slice        ingress        granted by ingress, 1 to FREE_DEPTH_MAX
========= ============ ============== ====================================

Each slice accepts one enqueue and one dequeue per cycle for any pattern of
queues when ingress enqueues its free pointers in the order it received
them, and it sends at most one free pointer per cycle. Any other order is
served correctly, but more slowly when cells of one link bank follow each
other, down to about half rate, because linking such a cell writes two
words into one single-port bank. At full rate the
round trip of every credit fits in its depth, so a sender that always holds
work sends in every cycle.

A slice returns an enqueue credit when the descriptor leaves its enqueue
FIFO. While the link banks are busy the FIFO can hold descriptors, and
credits are returned later. A dequeue credit is returned for every request
as it enters the slice, since dequeue never stalls.

Enqueue
-------

Ingress enqueues a cell by sending its pointer, its queue, SOP, EOP and the
class of its packet. The pointer must be one that the slice issued on
``free_`` and that ingress has not enqueued since. Cells of one packet are
sent in order, from a cell with SOP to a cell with EOP, and a single-cell
packet has both. Packets of different queues may interleave cell by cell.

The slice stamps each cell with the timestamp when the cell is linked. The
class of a queue is taken from the enqueue that makes the queue occupied,
and later enqueues to the occupied queue do not change it.

An enqueue to a queue that is marked broken is not linked. Its cell returns
to the free pool. An enqueue to a queue in discard state (see Drops) is not
linked up to and including the next cell with EOP, and those cells return
to the free pool.

Dequeue
-------

The scheduler requests one cell of a queue with ``deq_valid`` and
``deq_queue``. Every request gets exactly one response, with ``ptr_valid``
high, exactly DEQ_LATENCY cycles later: a request launched at the west pins
on clock edge ``t`` is captured by the receiver at the east pins on edge
``t + 6``. The response carries the requested queue on ``ptr_queue`` and one
of four codes:

========= ========= ====================================================
ptr_empty ptr_error Meaning
========= ========= ====================================================
0         0         a cell is delivered on ``ptr_cell``, ``ptr_sop``, ``ptr_eop``
1         0         the queue is empty
0         1         the queue is broken and stays so until the next core reset
1         1         retry: the queue is locked by a drop walk, or was requested
                    in one of the two previous cycles
========= ========= ====================================================

Unless a cell is delivered, ``ptr_cell``, ``ptr_sop`` and ``ptr_eop`` are 0.
``ptr_empty`` alone means that the queue held none of the enqueues whose
``enq_credit`` pulse was launched at the west pins on or before the edge
that launched the request. A scheduler that stops requesting a queue on an
empty answer must request it again for every enqueue to that queue whose
``enq_credit`` pulse is launched after that edge. After a retry the
scheduler must request the queue again. A drop walk holds its lock until
it has freed the packet, at least one cycle per cell.

The scheduler may request a queue once in every three cycles. A request for
the same queue in the next cycle or the one after gets the retry code and
changes nothing, and since every request counts, a retried request starts
the two-cycle window again.

Cells of one queue are delivered in the order they were enqueued. A cell is
delivered once, and a packet that is dropped is dropped whole.

Requests that meet on one queue
-------------------------------

======================================= ======================================================
Case                                    Outcome
======================================= ======================================================
first enqueue to an empty queue, then a A dequeue launched on or after the edge that launches,
dequeue                                 at the west pins, the ``enq_credit`` pulse that returns
                                        the enqueue's FIFO entry delivers the cell. An earlier
                                        one may deliver it or answer empty; the order is free.
enqueue and dequeue of one queue in one Each completes. The dequeue delivers the head as it was
cycle                                   before the enqueue unless the queue was empty, in which
                                        case the rule above applies.
dequeue of a queue's last cell while an The dequeue delivers the old last cell. The appended
enqueue appends                         cell becomes the head and is delivered by the next
                                        dequeue, without a lost or repeated cell.
drop walk reaching the tail             A walk that ends on an EOP leaves the rest of the queue
                                        in place. A walk that frees the last cell of an open
                                        packet empties the queue and sets its discard state. An
                                        append that is already in the slice when the walk reads
                                        the tail is part of the walk.
dequeue while a walk holds the queue    retry code, nothing changes
a limit written while the sweep         A comparison made within 8 cycles after the AHB write
compares                                completes may use the old or the new limit. Every later
                                        one uses the new limit.
======================================= ======================================================

Free pointers and reuse
-----------------------

After a core reset all 1,024 cells of a slice are free. The slice sends
one free pointer per cycle while it holds a free-pointer credit and has a
free cell that may be issued. Consecutive pointers come from different
link banks while two banks have free cells, however ingress spaces its
free-pointer credits, and each bank is taken once in every round of four
pointers while all four have one. Which bank and which
free cell of it are sent is not specified, so a checker must not predict
it.

A cell delivered on ``ptr_`` in cycle ``t`` at the east pins is not sent on
``free_`` at the west pins before cycle ``t + 16`` (REUSE_DISTANCE), so
buffer read has 16 cycles to take the cell's data before ingress is given
the cell again. Cells freed by a drop walk, by discard or by an enqueue to a
broken queue were never delivered, and no distance applies to them.

Drops
-----

The age sweep visits the head of every occupied queue at least once in
every 1,024 cycles while the scheduler uses at most 80% of the dequeue
slots. The age of a head is the timestamp minus the head cell's stamp,
modulo 65,536 ticks. A head is expired when its age is greater than the
limit of its queue's class. An expired head that starts a packet (SOP) is
dropped with its whole packet: its cells return to the free pool and the
drop counter of that slice and class increments once. A head that is not
an SOP belongs to a packet that the scheduler has started, and it is never
dropped.

If the packet's EOP is not yet enqueued when the walk reaches the tail, the
queue becomes empty and enters discard state. Later enqueues to that queue
are freed up to and including the next cell with EOP, and the queue then
leaves discard state. The drop counter counts each packet once, when the
walk frees its last cell.

Class limits are in ticks, 0 to 32,767. A write above 32,767 stores 32,767.
Since a packet becomes expired at least 32,768 ticks before its age could
wrap, every packet of a blocked queue is dropped in time. Ages alias after
65,536 ticks (about 4.9 ms at 850 MHz).

Parity
------

Every link word carries one even-parity bit per byte. A link word read with
a parity error is never followed and its cells are never freed. The queue
that owns it is marked broken: dequeues of it get the error code, the sweep
skips it, and enqueues to it are freed. The slice's bit in PARITY_STATUS is
set. Its cells return to the free pool at the next core reset. No other
queue changes.

A drop walk that finds a parity error before it has freed the packet's EOP
counts no drop. One that finds it in the word of the new head, after the
whole packet is freed, counts the drop.

Resets
------

=============== ===========================================================================
Reset           Effect
=============== ===========================================================================
core_rst_n      Resets the slices and the core side of the top: queues, free lists,
                timestamp, drop counters, parity status, BIST results, the class limits
                (32,767) and CONTROL (sweep disabled). It is synchronized and stretched in
                the top and reaches every slice a few cycles after the pin. Each slice then
                clears its head and tail tables (128 cycles) and grants ENQ_CREDITS and
                DEQ_CREDITS as one pulse per cycle. Its free-pointer credit count starts at
                zero. Software must write the class limits and CONTROL again.
fabric_rst_n    Resets the AHB slave and the fabric side of the register crossing. Settings,
                counters and traffic are not affected. A write in flight either lands with
                its own value or not at all.
=============== ===========================================================================

Around a core reset the senders behave as follows. Ingress and the scheduler
discard the credits and free pointers they hold when they see ``core_rst_n``
asserted. The reset reaches the stations up to 4 cycles after the pin, so
traffic from before the reset can still appear on the lane wires in that
time, even after a pulse shorter than a cycle has ended. Ingress and the
scheduler therefore ignore the credit and free wires, and egress ignores
``ptr_valid``, from the assertion of ``core_rst_n`` until 8 cycles after
its release. Ingress grants its free-pointer depth only after it receives the lane's first
``enq_credit`` pulse after the reset, so no grant is lost while the slice is
still in reset. No port accepts a transfer while the logic behind it is in reset.

The first cycle after a reset ends is a normal cycle: an enqueue or dequeue
sent with the first credit, and an AHB transfer in the first cycle after
``fabric_rst_n`` rises, are served.

Modes
-----

====== ========================================== =====================================
Mode   Inputs                                     Behaviour
====== ========================================== =====================================
func   test_mode 0, scan_enable 0, mbist_mode 0   normal operation
shift  test_mode 1, scan_enable 1, mbist_mode 0   scan chains shift at 100 MHz
bist   test_mode 0, scan_enable 0, mbist_mode 1   slices' functional logic held in reset,
                                                  no credits granted, BIST may run
====== ========================================== =====================================

``mbist_mode`` may change only while ``core_rst_n`` is asserted. You enter
BIST by asserting the core reset, setting ``mbist_mode`` and releasing the
reset, and leave it the same way. Read the BIST results before the core
reset that ends BIST, since that reset clears them.

Registers
---------

All registers are 32 bits wide and are accessed with 32-bit transfers at
word-aligned addresses. A transfer of another size, to an address that is
not listed, or to a core-domain register while the core is in reset, gets a
two-cycle ERROR response and changes nothing. With the fabric clock period
between 2,400 and 2,600 ps and the core clock period between 1,170 and
1,182 ps, an access to a core-domain register takes 8 or 9 wait states, or
8 to 10 when its address phase is taken on the edge that completes another
core-domain access. Each synchronizer that resolves late adds at most one
wait state. A core-domain access in flight when the core reset asserts
gets ERROR, or OKAY if the core side completed it first, and the reset
clears what a write stored either way.

======= =============== ====== ====== ========= ==================================================
Address Name            Domain Access Reset     Fields
======= =============== ====== ====== ========= ==================================================
0x000   ID              fabric RO     0x51D07001 design identifier
0x004   STATUS          fabric RO     0         [0] core_ready: core out of reset,
                                                [1] mbist_mode as seen by the core
0x010   CONTROL         core   RW     0         [0] sweep_enable
0x014   PARITY_INJECT   core   WO     0         [7:0] slice mask; each slice in the mask writes
                                                the link words of its next enqueue that links a
                                                cell with byte 0's parity inverted. Reads return 0.
0x018   PARITY_STATUS   core   RW1C   0         [7:0] parity error seen, one bit per slice
0x020   CLASS_LIMIT_0   core   RW     32767     [15:0] limit in ticks, saturated at 32,767;
...                                             class ``c`` at 0x020 + 4*c
0x03C   CLASS_LIMIT_7
0x040   BIST_CONTROL    core   WO     0         [0] start; ignored unless mbist_mode is 1 and
                                                BIST is not busy. Reads return 0.
0x044   BIST_STATUS     core   RO     0         [0] busy, [1] done, [2] any macro failed
0x048   BIST_FAIL_LOW   core   RO     0         fail flags of macros 0 to 31
0x04C   BIST_FAIL_HIGH  core   RO     0         [15:0] fail flags of macros 32 to 47
0x050   BIST_CYCLES     core   RO     0         core cycles from start to done of the last run
0x100   DROP_COUNT      core   RO     0         packets dropped, slice ``s`` class ``c`` at
...                                             0x100 + 4*(8*s + c); wraps at 2^32
0x1FC
======= =============== ====== ====== ========= ==================================================

Macro ``m`` of slice ``s`` has BIST index ``6*s + m``: link banks 0 to 3 are
``m`` 0 to 3, the head table 4 and the tail table 5. A fail flag is valid
once BIST_STATUS.done is 1, and 0 means the macro passed both data
backgrounds of the march.

Bits outside the listed fields read as 0, and writing them has no effect,
except that a class limit write saturates on the whole 32-bit word. A
DROP_COUNT read returns the counter as it stood in one core cycle during
the access. Writes to read-only registers are ignored with an OKAY
response.

Memory BIST
-----------

A run is a March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up
r0) with a solid and a checkerboard data background, applied to all 48
macros in parallel over 256 addresses. A table macro has 128 words and
ignores operations on the upper 128 addresses. A run takes at most 6,000
core cycles, within the limit of 20,000. During a run the macros' functional
contents are lost, and the core reset that leaves BIST clears the tables.
