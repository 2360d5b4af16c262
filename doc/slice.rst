Thunersee-QM slice
==================

A slice keeps 128 queues of singly linked cells over 1,024 cells. It takes
one enqueue and one dequeue per cycle for any pattern of queues, returns
free cells to ingress and drops packets whose head has aged past the limit
of its class. The ports and the outcomes that a neighbour can see are
specified in the Thunersee-QM interface, and the RTL in ``rtl/slice/``
follows the pipelines below edge for edge.

========================= ===================================================
Module                    Job
========================= ===================================================
``qm_slice``              input and output registers, reset, BIST bus, wiring
``qm_dequeue``            the head loop
``qm_enqueue``            enqueue FIFO, tail lookup, commit, link writes
``qm_link_arbiter``       one access per link bank per cycle, write buffers
``qm_queue_state``        occupancy and flags of every queue, in flops
``qm_head_update_store``  one pending head update per queue
``qm_age_sweep``          round robin over the heads, age compare, walk start
``qm_drop_walk``          DROP_WALKS walk contexts
``qm_free_list``          bitmaps, allocation, reuse delay, ``free_`` port
``qm_slice_config``       class limits, sweep enable, parity inject, events
``qm_table_clear``        clear of both tables after reset, initial credits
========================= ===================================================

Every slice input is registered before use and every output is driven by
a register. Edges in this chapter are numbered per pipeline, and edge 1 of
the dequeue is the slice input register that captures ``deq_*``.

Memories
--------

A cell pointer is ``{bank[1:0], index[7:0]}``. Cell ``c`` has one word in
link bank ``c[9:8]`` at address ``c[7:0]``. The head table and the tail
table hold one word per queue, at the queue number.

Link word, 32 bits, always written whole:

======= ============= ==========================================================
Bits    Field         Meaning
======= ============= ==========================================================
9:0     successor     next cell of the queue, or the cell's own pointer (null)
10      sop           the cell starts a packet
11      eop           the cell ends a packet
27:12   timestamp     timestamp when the cell was linked
31:28   parity        bit 28 + ``i`` is the even parity of data byte ``i``
======= ============= ==========================================================

The data bytes are bits 7:0, 15:8, 23:16 and 27:24. Bit 28 + ``i`` is the
XOR of byte ``i``, so every byte together with its parity bit holds an
even number of ones.

Head-table word, 64 bits:

======= ============== ==========================================================
Bits    Field          Meaning
======= ============== ==========================================================
9:0     head           the queue's head cell
10      head_sop       SOP of the head cell
11      head_eop       EOP of the head cell
27:12   head_timestamp timestamp of the head cell
37:28   next           the head's successor (valid only when the queue holds
                       two cells or more)
63:38   (zero)         written as 0, never read
======= ============== ==========================================================

Tail-table word, 64 bits:

======= ============== ==========================================================
Bits    Field          Meaning
======= ============== ==========================================================
9:0     tail           the queue's last cell
10      tail_sop       SOP of the tail cell
11      tail_eop       EOP of the tail cell
27:12   tail_timestamp timestamp of the tail cell
63:28   (zero)         written as 0, never read
======= ============== ==========================================================

A table word is trusted only while its queue is occupied. The tables hold no
packet counts, because the occupancy in flops answers every question that a
count would, and nothing in the slice reads a packet count. The class of a
queue is kept in flops with the rest of the queue state.

Queue state
-----------

``qm_queue_state`` keeps these flops for each of the 128 queues:

=========== ===== =========================================================
Field       Bits  Meaning
=========== ===== =========================================================
occupancy   11    linked cells in the queue, 0 to 1,024
locked      1     a drop walk owns the queue
broken      1     a parity error was found in one of its link words
discard     1     later cells are freed up to and including the next EOP
class       3     class of the queue, taken from the enqueue that makes it
                  occupied
=========== ===== =========================================================

Each pipeline reads the state of its queue and changes it in the same
cycle, at its commit edge, so every decision sees the state as left by
every earlier commit. The readers see the flags ``zero``, ``one`` and
``two`` (occupancy 0, 1 and 2) rather than the count.

=================== ============================================ ==================
Pipeline            Reads                                        Changes
=================== ============================================ ==================
dequeue, edge 2     zero, one, locked, broken                    occupancy - 1
enqueue, commit     zero, one, two, broken, discard              occupancy + 1,
                                                                 class, discard
                                                                 cleared
drop walk, commit   one                                          occupancy - 1,
                                                                 locked, discard
                                                                 set, broken
dequeue, edge 4     (none)                                       broken
age sweep           eligibility of every queue, class            locked set
=================== ============================================ ==================

An enqueue and a dequeue of one queue can commit on the same edge, and the
occupancy then stays as it was. A walk and a dequeue never commit on one
queue, and the enqueue never commits to the queue on which a walk commits
in the same cycle (see Drop walks). The occupancy of each queue has its own
clock gate, enabled by the queue's enqueue commit, its dequeue decrement, or
a walk context that holds a link word of the queue. A walk's decision
settles late in the cycle, so its decrement only selects the next count
behind the gate, and the count holds when both or neither of the increment
and the decrement apply.

Head update store
-----------------

Only the dequeue pipeline and the store's drain write the head table. The
head changes that enqueue and the walks make wait in ``qm_head_update_store``,
which has one entry per queue and so never fills.

============== ===== ==========================================================
Field          Bits  Meaning
============== ===== ==========================================================
head_valid     1     head, head_sop, head_eop and head_timestamp are newer
                     than the table
next_valid     1     next is newer than the table
head           10    as in the head-table word
head_sop       1
head_eop       1
head_timestamp 16
next           10
============== ===== ==========================================================

An entry is posted one edge after the commit that makes it. A post writes
the fields it carries and leaves the others. The store has two post ports,
one for the enqueue and one for the walks, and both can post on the same
edge. They never post to one queue on one edge, because the enqueue does
not commit to a queue in the cycle in which a walk commits on it (see
Enqueue), so every entry takes at most one post per edge.

==================================== ===================================================
Post                                 Fields written
==================================== ===================================================
enqueue of a queue's first cell      head fields of the new cell, head_valid 1,
                                     next_valid 0
enqueue of a queue's second cell     next = the new cell, next_valid 1
end of a walk that leaves a new head head fields of the new head, head_valid 1, next =
                                     its successor with next_valid 1, or next_valid 0
                                     when the new head is the only cell
==================================== ===================================================

A read of the head table is overlaid with the entry of the same queue,
field group by field group. The head fields come from the entry when
head_valid is 1, and next comes from the entry when next_valid is 1. The
entry is read on the head-table read address and registered on the read
edge together with the posts and clears of that edge, so the overlay holds
every post made up to and including the read edge and is ready as early as
the macro's own output. Only one overlay is built, and the dequeue and the
sweep share it because they never read in the same cycle.

An entry is cleared in three ways. A post in the same edge always wins over
a clear.

* A dequeue that delivers a cell clears, on its edge 4, the valid bits that
  it used in its overlay, one field group at a time. It clears head_valid
  unless an enqueue post to the queue wrote the head fields on its edge 3,
  and next_valid unless an enqueue post to the queue was made on its edge 3
  (every post writes next_valid, a first-cell post as 0). A second-cell post
  on edge 3 therefore keeps next_valid but not head_valid. The head table
  then holds the word that the dequeue wrote, or the queue is empty.
* A sweep visit drains the entry. It writes the overlaid word back to the
  head table and clears both valid bits two edges later, unless the
  enqueue posted to the queue in between (see Age sweep).
* A walk that empties its queue clears both valid bits one edge after its
  commit.

The dequeue clear and the sweep drain do not check the walk port. A walk
posts one edge after the commit that unlocks its queue. If that post falls
on edge 3 of a dequeue, or on edge S + 1 or S + 2 of a sweep visit, the
queue was still locked in the cycle before edge 2 or edge S. The dequeue
then delivers nothing and the visit makes no read, so neither clears the
entry.

The entry of an idle queue can stay valid indefinitely, because every read
overlays it. Each entry has two clock gates, one for the head fields and one
for next.

Dequeue
-------

The head loop reads the head table on edge 2, reads the link word of the
next head on edge 3 and writes the head table on edge 4. It is never
stretched, so the same queue can have its head-table read again on edge 5,
three cycles after the first request.

==== ==================================== =====================================================
Edge Register or macro input              Work in the cycle before the edge
==== ==================================== =====================================================
1    request register (``deq_valid``,     pins
     ``deq_queue``)
2    head-table read address, commit      choose the response code from the queue state and
                                          the two previous requests, decrement the occupancy
                                          of a delivering request, set ``deq_credit``
3    ``ptr_*``, link read address of the  overlay the head-table word with the store, send
     next head, write-buffer bypass       the head, start the link read of next unless the
     data                                 cell is the queue's last
4    head-table write, store clear,       check the link word's parity and write
     broken flag                          {head = next, its SOP, EOP, timestamp,
                                          next = its successor}
==== ==================================== =====================================================

Every valid request takes the head-table read slot of its cycle, whatever
its code. The code is chosen in this order:

==================================================== ========= =========
Condition                                            ptr_empty ptr_error
==================================================== ========= =========
the same queue was requested one or two cycles ago   1         1
the queue is broken                                  0         1
the queue is locked by a walk                        1         1
the queue is empty                                   1         0
otherwise the head is delivered                      0         0
==================================================== ========= =========

A request that is not delivered changes nothing. A delivered request whose
queue had one cell makes no link read and no head-table write. When the
link word at edge 4 has a parity error, the head table is not written, the
queue is marked broken and ``error_parity`` pulses. The cell delivered on
edge 3 is sent normally.

``deq_credit`` returns one credit for every request on the edge after the
request register captures it, once the initial credits of the table clear
have been granted (see Table clear).

Enqueue
-------

A descriptor waits in an eight-entry FIFO, which is bypassed when it is
empty. The tail table is read on edge R, and the descriptor commits on
edge R + 1. With an empty FIFO and no stall, R is 2.

====== ====================================== =================================================
Edge   Register or macro input                Work in the cycle before the edge
====== ====================================== =================================================
1      input register                         pins
R      tail-table read address                FIFO head, or the input register when the FIFO
                                              is empty
R + 1  commit                                 tail-table word with the tail bypass, queue
                                              state, decide the case, check the write buffers
                                              for room
R + 2  write buffers, tail-table write,       compute the link words and their parity
       store post, free of a refused cell
====== ====================================== =================================================

The commit increments the occupancy of a linked cell, sets the class of a
queue that becomes occupied, clears discard on an EOP, and sets
``enq_credit``, so the credit is returned on the edge at which the
descriptor leaves the FIFO and the pipeline together.

The cases are decided from the queue state of the commit cycle. ``same``
means that a dequeue of the same queue delivers a cell on the same edge,
which makes the queue one cell shorter than the state shows.

================================ ======================== ============ =================
Queue state at commit            Link writes              Tail table   Store post
================================ ======================== ============ =================
broken                           none, the cell is freed  unchanged    none
discard                          none, the cell is freed, unchanged    none
                                 discard cleared on EOP
zero, or one with same           own word                 new cell     first cell
one without same, or two with    own word, old tail's     new cell     second cell
same                             word
any other                        own word, old tail's     new cell     none
                                 word
================================ ======================== ============ =================

The own word has the cell as its own successor, the descriptor's SOP and
EOP and the current timestamp. The old tail's word is rewritten whole with
the new cell as successor and the tail's SOP, EOP and timestamp from the
tail-table word.

The tail-table write lands on edge R + 2, so a read on edge R + 2 or
earlier does not see it. The last two linked commits are kept in a tail
bypass (queue, cell, SOP, EOP, timestamp), and the commit stage takes the
tail from the newest entry of its queue, else from the table. Two entries
cover a read on the edge of the previous commit and on the edge before it.

A commit that links its cell stalls when a write buffer could not take its
writes. A commit that refuses its cell writes no link word, so it never
waits for buffer room. The check uses only registered state, so it counts
the old tail's bank as unknown. A linking commit is allowed when, for every
bank ``b``, the buffer entries in use, plus the writes of the previous
commit that are still to arrive, plus one, plus one more when ``b`` is the
bank of the new cell, is at most the buffer depth of 12. A walk never
stalls the enqueue: on a queue of one cell the walk waits instead (see Drop
walks), and the walk posts a new head on its own port of the store. While
the commit stalls, the stalled descriptor has its tail-table word read
again on every edge, so its word is fresh when it commits.

Link arbiter
------------

``qm_link_arbiter`` gives each link bank one access per cycle, in this
order:

1. the dequeue read of the next head,
2. a drop-walk read, while the bank's write buffer holds fewer than 7
   entries, or after the drain has taken 15 free slots in a row while the
   walk waited, and in both cases only when no buffer entry has the walk's
   address,
3. the oldest write of the bank's write buffer.

Every walk context whose next cell lies in a bank asks for that bank, so
up to four walk reads are granted per cycle, one per bank. Among the
contexts that ask for one bank, the first after the context last granted
there is chosen. A walk read whose address is in the buffer waits until
that entry has been written to the bank, and it leaves the slot to the
drain meanwhile. With 7 entries or more the oldest write goes first, so
that walks do not hold back the enqueue, but never for more than 15 free
slots in a row, so that a walk read is granted within 16 free slots of its
bank whatever the enqueue writes there. A free slot is one that the dequeue
does not take. The dequeue reads a bank in consecutive cycles only while
its queues hold consecutive cells of that bank, and the write buffer of a
bank that is read in every cycle fills and stalls the enqueue, so such a run
is bounded by the bank's 256 cells. The room check never counts on a drain,
so the buffers cannot overflow whatever the walks take.

Each bank has a write buffer of 12 entries (address 8 bits, word 32 bits),
kept in arrival order. A write to an address that is already waiting in any
entry but the oldest replaces that entry's word in place. The oldest entry
is never replaced, because whether it is written to the bank in the same
cycle depends on the dequeue read, which is known too late. An address is
therefore held at most twice, in the oldest entry and in one newer entry.
The two writes of one enqueue always have different addresses and can both
enter one buffer on one edge. The own word then enters ahead of the old
tail's word, so the bank never holds the new successor before the new
cell's own word.

The dequeue read is bypassed. On the read edge the buffer of the bank is
searched for the address, and a hit supplies the word instead of the macro
in the next cycle, from the newer entry when the address is held twice.
The search result of every bank is registered, and the bank is selected
after the register together with the macro's read data, because the search
follows the head-table read and leaves no time for the select before the
edge. A walk read has no bypass, because it waits on a hit instead. A rewrite that
enters the buffer on the edge of a walk read of the same cell is not seen by
that read. The read returns the cell's own word with a null successor, and
the walk reads the cell again (see Drop walks).

Races on one queue
------------------

====================================== ==========================================================
Race                                   Resolution
====================================== ==========================================================
enqueue and dequeue commit on one edge Both read the same state. The dequeue answers from it and
                                       the enqueue takes the case with ``same``. The occupancy
                                       stays unchanged.
dequeue takes the last cell while an   If the enqueue commits on the dequeue's edge 2, it sees
enqueue appends                        one cell with ``same``, posts a first cell and writes no
                                       old tail. If it commits later, it sees an empty queue. If
                                       it commits earlier, the dequeue sees two cells.
dequeue reads the next head while its  An enqueue that committed before the dequeue's edge 2 has
rewrite is in flight                   its writes in the buffers by edge 2, and the read on edge
                                       3 finds them by the bypass. An enqueue that commits on
                                       edge 2 or 3 sees the queue one cell shorter and posts
                                       next = its cell, which the dequeue's edge 4 clear leaves
                                       in place and every later read overlays.
back-to-back enqueues to one queue     The tail bypass supplies the tail of the two previous
                                       linked commits, so each cell links after the one before.
walk reads a null successor while an   The walk decides from the occupancy of its commit cycle.
append is in flight                    A null successor with more than one cell in the queue
                                       means that the rewrite is not yet visible, and the walk
                                       reads the same cell again.
walk and enqueue commit on one queue   With one cell in the queue the walk does not decide
in one cycle                           while the enqueue holds a descriptor of the queue at
                                       its commit stage, and decides in a later cycle, when
                                       the append has made two cells or the descriptor still
                                       waits for buffer room. With more cells both commit, since
                                       the walk neither frees the tail nor posts a second cell.
                                       The enqueue therefore never waits for a walk.
walk start while a dequeue of the      The sweep drops the visit or cancels the start, as given
queue is in flight                     under Age sweep.
dequeue while a walk holds the queue   retry code, nothing changes
append after a walk freed an open      The walk sets discard on its commit, and the append is
packet's tail                          freed as part of the dropped packet.
====================================== ==========================================================

Age sweep
---------

``qm_age_sweep`` visits the queues in increasing order and wraps after
queue 127. A queue is eligible when it is occupied, unlocked and not broken.
A scan pointer examines one group of eight queues per cycle and registers
the first eligible queue at or above the pointer as the candidate, or moves
the pointer to the next group when there is none, so the queues that are
skipped cost no read. The candidate waits for the next cycle in which no
dequeue request takes the head-table read slot. While it waits, its group is
scanned again from the pointer every cycle, so the candidate follows the
queue state and can change to another eligible queue of the group or be
lost. In the cycle of the read it is checked
again against the queue state of the same cycle, and it is read only if its
queue is still eligible and no dequeue request of the queue read the head
table on edge S - 2 or S - 1. Otherwise it is dropped without a read,
because its queue may have been emptied, locked or broken while it waited,
and the word read on edge S would be older than that dequeue's write. In
both cases the scan continues in the same cycle from the queue after it.
After a visit, at least 16 cycles pass before the same queue can be read
again. The sweep runs only while ``CONTROL.sweep_enable`` is 1 and the
table clear has ended.

====== ================================== =============================================
Edge   Register or macro input            Work in the cycle before the edge
====== ================================== =============================================
S - 1  candidate                          scan one group of eight
S      head-table read address            read slot left idle by the dequeue, check
                                          the candidate again
S + 1  overlaid head word, class          overlay the store entry
S + 2  expired flag, drain write          age = timestamp - head_timestamp modulo
                                          65,536, compare with the class limit
S + 3  walk start: lock, context,         take the lowest free walk context
       drain clear
====== ================================== =============================================

A head is expired when its age is greater than the limit of the queue's
class. An expired head whose SOP is set starts a walk if a context or the
waiting start register is free. An expired head without SOP is left alone,
and one that finds neither free is passed over until the next round.

A dequeue request of the queue that reads the head table on edge S + 1,
S + 2 or S + 3 cancels the walk start but not the drain. Here, as on edges
S - 2 and S - 1, every valid request counts, whatever its response code.

A visit drains the store entry whenever the entry holds a valid field. The
overlaid word is written on edge S + 2. That write slot is always free,
because a dequeue writes two edges after its read and the read slot of
edge S was the sweep's. The valid bits are cleared on edge S + 3, unless
the enqueue posted to the queue on edge S + 1 or S + 2.

Drop walks
----------

``qm_drop_walk`` holds DROP_WALKS contexts (4 in this design, legal 4 to
16), each with its queue, current cell, class and phase. The phase is
``cells`` while the walk frees a packet and ``head`` while it reads the new
head. Every context runs on its own: it asks the link arbiter for its
cell's bank, the word arrives one cycle after the grant and is registered,
and the context decides in the next cycle. While it decides on a word with
a successor, the context already asks for the successor's word, and keeps
that read only if the decision moves it to the successor. One walk
therefore reads a cell every two cycles, and the walks of different banks
read in the same cycle.

A walk starts in the ``head`` phase at the head that the sweep found
expired, so its first decision checks the age again with the limit of that
cycle. When every context is busy, one more start waits in a register with
its queue already locked, and takes the first context that ends.

====== ================================== =============================================
Edge   Register or macro input            Work in the cycle before the edge
====== ================================== =============================================
K      context asks for its cell          walk start, or the decision on the last word
K + 1  link read address                  granted by the link arbiter
K + 2  link word register                 macro output
K + 3  commit, and the successor's read   parity, successor, queue state and age,
       address                            decide, and ask for the successor
K + 4  free, post on the walk port of the the successor's word arrives, so edge K + 4
       store or clear, ``drop_valid``     is edge K + 2 of the next read
====== ================================== =============================================

A decision that frees a cell needs one of two free ports, one for the
contexts of even index and one for odd. A decision that reports a drop or
ends the walk needs the walk port, which carries the post, the clear, the
unlock, the discard and broken flags and ``drop_valid``, so at most one drop
is reported per cycle. The port goes to the waiting contexts in turn, and
its owner also has the free port of its half. The other contexts of a half
take its free port in turn, from the one after the context served last. A context that does not
get what it needs keeps its word and decides again in the next cycle from
the queue state of that cycle. A context also waits while its queue holds
one cell and the enqueue holds a descriptor of that queue at its commit
stage, since the walk could free the cell that the append links behind.
The one-cell flag of each walk's queue is registered: between the walk's own
decisions only an append changes the count of a locked queue, so the flag
after an edge is the flag before it without a matching increment.

In the ``cells`` phase the commit frees the current cell and decrements the
occupancy, unless it must read the cell again:

=========================================== ===================================================
Condition at commit                         Action
=========================================== ===================================================
parity error                                queue broken, unlocked, ``error_parity``, nothing
                                            freed, no drop reported
successor is null and the queue holds more  read the cell again
than one cell
EOP, and the cell was the last              free, queue empty, unlocked, store entry cleared,
                                            drop reported
EOP, with cells behind it                   free, drop reported, phase ``head`` at the
                                            successor
no EOP, and the cell was the last           free, queue empty with discard set, unlocked,
                                            store entry cleared, drop reported
no EOP, with cells behind it                free, continue at the successor
=========================================== ===================================================

In the ``head`` phase the word of the new head is read. When that head is
an SOP, its age is greater than the class limit and ``sweep_enable`` is 1,
the walk drops that packet too, and the word is decided as in the ``cells``
phase. Otherwise nothing is freed:

=========================================== ===================================================
Condition at commit                         Action
=========================================== ===================================================
parity error                                queue broken, unlocked, ``error_parity``
successor is null and the queue holds more  read the cell again
than one cell
otherwise                                   post the new head, unlock
=========================================== ===================================================

A walk therefore frees every expired packet at the head of its queue before
it unlocks the queue, and ingress can keep appending to it meanwhile. The
age is taken as in the sweep, from the registered timestamp.

Free list
---------

``qm_free_list`` keeps one 256-bit bitmap per link bank, with 1 for a free
cell. After reset every cell is free. Cells are returned by three sources,
each with its own port:

================================= ==============================================
Source                            Delay
================================= ==============================================
cells delivered by the dequeue    13-stage delay line, entered from ``ptr_``
cells freed by a walk             none, two ports
cells refused by the enqueue      none
================================= ==============================================

The delay line sets the bitmap bit 14 edges after the ``ptr_`` register
edge, and the group registers and the ``free_`` register add two more, so a
delivered cell reaches the ``free_`` register no earlier than 16 edges
after it left on ``ptr_``. Both ports pass one station in the top, so the
same distance holds at the top pins.

Allocation takes two stages:

1. For each bank and each group of 16 cells, the lowest free index of the
   group and whether the group has a free cell are registered. The cell
   allocated in the same cycle is left out, so the registers are exact in
   the next cycle, and its bitmap bit is cleared on the same edge.
2. In the chosen bank, the lowest group that has a free cell gives the
   cell, which is registered on ``free_valid`` and ``free_cell`` while the
   free-pointer credit count is above zero.

The bank is chosen one cycle ahead, in rounds. A round takes every bank
that has a free cell in its group registers once, in an order drawn from a
16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1, 0xACE1 after reset), and the
next round never starts with the bank that ended the last one, also when
allocation pauses for want of credit before the next round starts. When no
other bank has a free cell, the bank of the latest allocation is taken
again. Consecutive pointers therefore come from different banks while two
banks have free cells, the banks are used evenly, and ingress that uses its
pointers in the order it received them spreads its link writes over the
four banks. The random order also spreads the cells of a flow that takes
every fourth pointer over all banks, which plain rotation would keep in
one. A returned cell can be allocated once it has reached
the group registers, so the slice sends a pointer in every cycle in which it
holds a credit and has such a cell. The free-pointer credit count is 5
bits, resets to zero and counts the ``free_credit`` pulses less the pointers
sent.

Table clear
-----------

After reset ``qm_table_clear`` writes zero to all 128 words of both tables,
one word per cycle for 128 cycles. Until it ends no credit is granted and
the sweep does not run. It then grants ENQ_CREDITS ``enq_credit`` pulses and
DEQ_CREDITS ``deq_credit`` pulses, one of each per cycle. Each link counts
the credits it owes, so a credit returned while the initial credits are
still being granted follows them in a later cycle.

Parity
------

Parity is checked on every link word that the dequeue or a walk reads.
A word with an error is never followed and its cell is never freed. The
queue is marked broken, and from then on its dequeues get the error code,
the sweep skips it and its enqueues are freed. Its cells return at the next
reset. ``error_parity`` pulses once in every cycle in which the dequeue or a
walk finds an error.

A parity inject written on the configuration bus arms a one-shot flag. The
next enqueue that links a cell writes both of its link words with bit 28
inverted and clears the flag. A bad word stays bad until it is written
again. The own word is rewritten with good parity when the next cell of the
queue is appended, and the old tail's word is never written again while the
cell is queued. A bad word is found when the dequeue reads it as the next
head or a walk reads it. For example, if you enqueue a single-cell packet
to an empty queue, then inject, then enqueue a second single-cell packet to
it, the first dequeue delivers the first cell and finds the error in the
second cell's word, and the next dequeue gets the error code.

Configuration
-------------

``qm_slice_config`` registers the configuration bus and holds:

=============== ======= ======== ===================================================
Address         Field   Reset    Meaning
=============== ======= ======== ===================================================
0 to 7          limit   32,767   class limit in ticks, a write above 32,767 stores
                                 32,767
8               [0]     0        sweep enable
9               [0]     0        arms the parity inject when 1
=============== ======= ======== ===================================================

It also registers the outputs ``drop_valid``, ``drop_class`` and
``error_parity``.

Size
----

The flops follow from the structures above. The per-queue state and the
head update store hold about 60% of them.

=========================== ============================================== =======
Unit                        Flops                                          Count
=========================== ============================================== =======
head update store           128 entries of 40 bits, and a 40-bit snapshot  5,160
queue state                 128 queues of 17 bits                          2,176
link write buffers          4 banks of 12 entries of 41 bits, pointers     2,053
free list                   bitmaps, group registers, delay line, counts   1,566
enqueue                     FIFO, pipeline, tail bypass, credits           379
drop walks                  about 24 bits per context, request pipeline    348
other                       dequeue, sweep, configuration, BIST, inputs    354
total (DROP_WALKS = 8)                                                     12,036
=========================== ============================================== =======

Each walk context adds about 24 flops, so DROP_WALKS = 4 gives 11,943 and
DROP_WALKS = 16 gives 12,221. The slice as built (DROP_WALKS = 4, with the
link arbiter's bypass registers of every bank) has 12,604 flops after
synthesis (run ``slice_cts_3``). The store, the occupancy and class of each
queue and the write-buffer slots are written one entry at a time behind 560
clock gates.

Reset, scan and BIST
--------------------

The slice registers ``core_rst_n`` and ``mbist_mode`` on its input. The
functional logic is reset while either the registered reset is low or the
registered ``mbist_mode`` is 1, so no credit is granted in the bist mode
and only the collars drive the macros. Registers reset synchronously.
Storage that is read only behind a valid bit (store entries, write-buffer
slots and FIFO entries) has no reset. ``scan_out`` is driven 0 in the RTL,
and the flow stitches the chains.

The BIST bus is registered once in the slice and fans out to the six
collars (link banks 0 to 3 are ``bist_fail[3:0]``, the head table
``bist_fail[4]`` and the tail table ``bist_fail[5]``). ``bist_done`` rises
two edges after the edge that registers ``bist_end``, by which time the
compare of the last read has reached its fail flag, and falls with
``bist_clear`` or a reset. The BIST registers and ``bist_done`` are reset by
``core_rst_n`` alone, so they run while ``mbist_mode`` holds the rest of the
slice in reset.
