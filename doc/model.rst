Thunersee-QM protocol models
============================

Two Murphi models in ``model/murphi/`` check the link protocol of a slice.
The message model (``messages.m``) follows the messages between ingress, one
slice, the egress scheduler and buffer read across the ``enq_``, ``deq_``,
``free_`` and ``ptr_`` links and across a core reset. The pipeline model
(``pipeline.m``) steps the slice pipeline of the Thunersee-QM slice chapter
one clock edge at a time, with both tables, the link words, the per-queue
state, the head update store, the write buffers, the free list, the age
sweep and a drop walk. Both check cell ownership, the data and order of
every delivered cell, and that the slice cannot hang.

The rules that the models forced are listed under Rules, and the slice RTL
and the testbench follow them. Each counterexample is also a bench case in
``tests/cases/``.

Running the models
------------------

``make model`` runs both models through ``model/murphi/Makefile``. Each
model is translated by rumur, compiled with ``-O2 -mcx16`` and run with four
threads under a limit of five minutes. You get one line per model with its
result, and the make fails if a model reports an error, runs out of time or
stops without a result. The verifiers and their logs are placed in
``build/murphi/``.

When a model fails, its log holds the counterexample trace, one message
(message model) or one clock edge (pipeline model) per step, with the
state fields that changed. In the pipeline model the rule parameters of a
step are the inputs of that cycle.

Message model
-------------

The message model has two queues, three cells, two enqueue credits, one
dequeue credit and a free-pointer depth of two. Every agent is a state
machine that takes one message at a time, and a message that its state
does not expect is an error. Each wire includes its top station, and the
enqueue wire includes the slice's enqueue FIFO. The slice handles an
enqueue, a dequeue, a free credit or one step of a drop walk at once.

============= ==============================================================
Agent         Behaviour in the model
============= ==============================================================
ingress       sends an enqueue with a pointer and a credit it holds, builds
              the packets of each queue from SOP to EOP, returns a free
              credit as it takes a pointer into use
scheduler     requests only queues it believes occupied, and learns of an
              enqueue as ingress sends it
egress        takes every response, checks that the cells of a queue form
              whole packets, and holds a delivered cell in buffer read
slice         links, refuses or discards each enqueue, answers each request
              with one of the four codes, sends free pointers while it holds
              credits, runs one drop walk at a time and can mark a queue
              broken
core reset    asserts at the pin, reaches the slice later, is released at
              the pin, then in the top and then in the slice, and ends with
              the table clear
============= ==============================================================

Time is not modelled, and two timing facts stand in as guards. A delivered
cell returns to the free list only after buffer read has released it,
which is what REUSE_DISTANCE provides, and the table clear ends only after
buffer read has released every cell, since 128 cycles outlast
REUSE_DISTANCE. While the top is in reset and the slice is not yet, the
slice is held still, because its outputs die in the top stations and its
inputs are empty.

The scheduler takes an empty answer as zero occupancy only for a request
that left after every enqueue of its queue had been linked and before the
next one was sent. The slice returns the enqueue credit as it links the
cell, so this is the earliest point at which a scheduler can know.

After traffic stops (no more enqueues and no more resets), every path must
come to rest, with all credits back with their senders, every queue empty
or broken, no walk running and buffer read idle. A state without a
successor that is not at rest is reported as a deadlock.

=========================================== ===============================================
Check                                       Meaning
=========================================== ===============================================
a cell has at most one holder               free list, wires, ingress, queues, buffer read
every cell has a holder in steady state     no cell is lost outside a reset
a delivered cell is held back from reuse    no free pointer for a cell in buffer read
credits are conserved                       per link, in steady state
no credit is counted twice                  per link, at all times
unexpected messages                         a credit beyond the depth, a free pointer
                                            before the grant, a transfer into a slice in
                                            reset, a response without a request, an SOP
                                            inside an open packet
deadlock                                    every path comes to rest once traffic stops
=========================================== ===============================================

Pipeline model
--------------

The pipeline model has two queues and four cells in two link banks of two
cells each. One rule fires per clock edge and computes every register from
the state before the edge, so the model follows the edge tables of the
slice chapter: dequeue edges 1 to 4, enqueue edges 1, R, R + 1 and R + 2,
sweep edges S - 1 to S + 3 and walk edges K to K + 4. The inputs of each
cycle are free within the limits below: an enqueue to either queue, a
dequeue request for either queue, a request for a queue outside the model
that takes the head-table read slot from the sweep, and the result of the
age compare.

========================= ========== ==========================================================
Item                      Design     Model
========================= ========== ==========================================================
queues, cells             128, 1,024 2, 4 (two banks of two cells)
enqueue credits, FIFO     8          2
free-pointer depth        up to 31   2
write buffer per bank     12         3, with the same room check
walk read grant           below 7    below 2 buffer entries, none for the walk's address
reuse delay line          16         1 stage, since ingress can hold a pointer for any time
drop walk contexts        4          1
sweep candidate           rescanned  held until its read slot, then checked again
                          each cycle
sweep revisit             16 cycles  not while the queue's visit is in flight
allocator tie break       LFSR       away from the bank of the last allocation
allocator stage 1         registered folded in, so a freed cell can be given one cycle early
tail bypass entry         kept       dropped two edges after its commit, when the table
                                     holds its tail
age compare               ages       free for an SOP head, drawn on edge S + 1
packets                   any length one or two cells
scheduler                 any queue  queues that hold cells, at most once in three cycles
========================= ========== ==========================================================

Timestamps, classes and parity are left out. A timestamp travels with SOP
and EOP in every word, so the checks on SOP and EOP cover its path.

The walk threshold is scaled with the buffer. A buffer holds at most two
entries per address, so with two cells per bank it never holds more than
four, and a threshold of 7 would never hold a walk back. With 2 of 3 a walk
read can be granted past a waiting write and can also be held back by the
count, and the model reaches both.

The buffers follow the merge rule of the design. A write to an address that
waits in a newer entry replaces that entry's word, and a write to the
address of the oldest entry takes an entry of its own, so one address can be
held twice.

Next to the design state the model keeps a reference list of each queue in
link order. The link word of a cell that has left its queue, a write still
buffered for it, and the table words of an empty queue are made undefined,
so a pipeline that uses such a word fails on the read. The occupancy of the
per-queue state is the length of the reference list.

The full state space of this model is larger than five minutes allow, so
the run is bounded. It explores every input sequence of up to 12 cycles
from each of five start states, which are reached by fixed warm-up inputs
from the end of the table clear:

========= =================================================================
Warm-up   Start state
========= =================================================================
0         end of the table clear, every cell free
1         a two-cell packet in queue 0 and a one-cell packet in queue 1,
          at rest
2         a one-cell and a two-cell packet in queue 0 and an open packet in
          queue 1, at rest
3         warm-up 2 with a drop walk of queue 0 started
4         warm-up 2 with a drop walk of queue 1 started
========= =================================================================

With more than one thread the bounded search is not strictly breadth
first, so the state count varies by less than 1% between runs.

=========================================== ===============================================
Check                                       Meaning
=========================================== ===============================================
every cell has exactly one holder           free bitmap, ``free_`` register, ingress,
                                            enqueue stages, queues, dequeue stage, delay
                                            line, walk free
delivered cell, SOP and EOP                 each delivered cell is the head of the
                                            reference list
next pointer and head write                 the dequeue follows and writes the reference
                                            successor
tail                                        each linked enqueue writes after the reference
                                            tail
walk start and frees                        a walk starts at the SOP head of an occupied,
                                            unlocked queue and frees the reference head
walk post                                   the new head and its successor match the
                                            reference
untrusted words                             no decision uses a word of an empty queue or
                                            of a cell outside its queue
ports                                       write buffer overflow, two head-table writes
                                            on one edge, two store posts to one queue on
                                            one edge, a cell freed twice, a pointer beyond
                                            the free depth
lock and discard                            a queue is locked exactly while a walk holds
                                            it, and a queue in discard state is empty
progress                                    while the inputs are idle, at most 10 cycles
                                            pass without progress unless the slice is at
                                            rest
=========================================== ===============================================

Results
-------

Both models pass. The pipeline model was updated for the link arbiter and
the head update store of the current slice chapter: a walk read goes ahead
of the buffered writes below the threshold, the store has a post port for
the walks, and the enqueue stalls only for a walk that decides on its own
queue. The run found no counterexample, so it adds no bench case.

======== ========================================== ============ ============ ======== ======
Model    Configuration                              States       Rules fired  Time (s) Result
======== ========================================== ============ ============ ======== ======
messages 2 queues, 3 cells, credits 2, 1 and 2      4,038,516    21,814,769   169      pass
pipeline 2 queues, 4 cells, 12 cycles from 5 starts 7,548,769    16,171,872   276      pass
======== ========================================== ============ ============ ======== ======

These figures come from one run of the model Makefile with ``THREADS=2``
on a shared machine with a load of about 15, and the translation and
compile of both models took another 98 seconds. An earlier run of the same
models with two threads took 161 and 238 seconds. The pipeline model is
therefore close to the limit of five minutes on two threads, so run it
with the four threads that the Makefile sets. The earlier pipeline model,
with the enqueue stall on every head-phase decision and walk reads only
from an empty buffer, passed with 6,748,223 to 6,781,995 states in 105 to
126 seconds on four threads.

Each rule of the slice chapter below was also removed from the model in
turn, with one thread. Each removal gives a counterexample, so none of them
can be dropped:

================================================== ==================================================
Rule removed                                       Check that fails
================================================== ==================================================
tail bypass                                        enqueue linked after an untrusted tail word
``same`` in the enqueue cases                      dequeue followed a wrong next pointer
write-buffer bypass of the dequeue read            dequeue used an unwritten link word
visit cancel for a dequeue read on S - 2 or S - 1  drop walk started on a stale head
walk-start cancel for a dequeue read on S + 1 to   drop walk started on an empty queue
S + 3
drain clear kept for a post on S + 1 or S + 2      dequeue followed an untrusted next pointer
walk reads again on a null successor (cells phase) drop walk read an unwritten link word
walk reads again on a null successor (head phase)  drop walk posted a wrong next head
enqueue stall while a walk decides on its queue    dequeue delivered a cell out of order
rule 2 below                                       sweep judged an untrusted head word
rule 3 below                                       dequeue delivered a cell out of order
================================================== ==================================================

The variants below pass. The first two show a gap of the model, which is
explained under What the models leave out. The others show that at this
size no check depends on the exact threshold or on the merge rule.

======================================================== ========== ==================
Variant                                                  States     Result
======================================================== ========== ==================
walk read without the wait on a buffered write of its    7,590,012  pass
address
the same with threshold 4, so the count never holds a    7,613,102  pass
walk read back
walk read only from an empty buffer (threshold 1, the    7,498,099  pass
earlier rule)
threshold 3                                              7,563,038  pass
threshold 4                                              7,563,038  pass
a write to the address of the oldest entry replaces it   7,563,582  pass
======================================================== ========== ==================

To show that the new cases are reached, each event below was made an error
in turn. Every one of them is found, after the number of states given:

=========================================================== ==========
Event                                                       States
=========================================================== ==========
a walk read is granted past a buffered write                21,529
a walk read waits for its address to leave the buffer       6,999
a walk read waits because the buffer holds 2 entries        676,850
one address is held twice in a buffer                       161,161
the enqueue stalls for a walk on its queue                  24,809
the enqueue commits while a walk decides on another queue   24,715
a walk frees and the enqueue refuses a cell on one edge     3,065,162
both store ports post on one edge                           7,099,184
=========================================================== ==========

In the message model, each of the reset rules of the interface is needed
in the same way. Ingress that grants its free credits when ``core_rst_n``
releases loses them in a slice still in reset, a top that leaves reset
before the slice has entered it deadlocks the lane, and a free credit count
that survives the reset breaks the conservation of free credits.

Rules
-----

The models made these rules of the design. The first three come from
counterexamples, and the others settle points that the slice chapter left
open.

1. **An empty answer is proof only for settled enqueues.** A response with
   ``ptr_empty`` alone shows that the queue held none of the enqueues whose
   ``enq_credit`` was seen before the request was launched. A scheduler
   that stops requesting a queue on such an answer must resume it if an
   enqueue of the queue was sent without its credit seen before that
   launch, or was sent after the launch.
2. **The sweep checks its candidate again at the read slot.** A candidate
   waits for a head-table read slot that dequeue leaves idle. In the cycle
   of its read the sweep drops the candidate, without a read, unless the
   queue is still occupied and unlocked in the queue state of that cycle.
   The scan then continues from the queue after it.
3. **A dequeue clears the store per field group.** On its edge 4 a dequeue
   clears head_valid if it used it, unless a post on its edge 3 wrote the
   head fields, and clears next_valid if it used it, unless a post on its
   edge 3 wrote next. A second-cell post on edge 3 therefore keeps
   next_valid but not head_valid.
4. A visit or a walk start is cancelled by every valid request of the queue
   in the windows of the slice chapter, whatever its code.
5. The enqueue stalls in every cycle in which a walk decides on the queue
   of the commit, in either phase and also when the walk then reads its
   cell again. A commit to another queue goes ahead, because the walk posts
   on its own store port and frees on its own free-list port. The walk
   never waits for the enqueue.
6. A commit that refuses its cell (discard or broken queue) writes no link
   word, so it never stalls for buffer room.
7. When both writes of one enqueue go to one bank, the own word enters the
   buffer before the old tail's word.
8. The allocator passes over the groups of the allocations made on the two
   previous edges, not the last two allocations of the bank whatever their
   age. A bank whose only free cells lie in those groups gives a cell again
   two cycles later, and nothing is allocated in a cycle in which the
   chosen bank has no cell to give.
9. A walk request that is not granted stays in the request register and
   asks again on every edge.
10. The drain clear of a visit is skipped whole when the enqueue posts to
    the queue on edge S + 1 or S + 2. The entry then still matches the
    head-table word, so nothing is lost.

Counterexamples
---------------

**Empty answer for an enqueue in flight (message model).** Ingress sends a
cell to an empty queue, and the scheduler, told of the enqueue, requests
the queue before the cell leaves the enqueue FIFO. The slice answers empty,
which the interface allows. A scheduler that takes ``ptr_empty`` as zero
occupancy and waits for the next enqueue never requests the queue again,
and the cell stays in the slice. The same happens when the enqueue is sent
while the empty answer to an earlier request is still on its way. Rule 1
fixes both. Bench case: ``empty_before_credit``.

**Sweep reads a queue that was emptied while its candidate waited
(pipeline model).** The scan registers queue 0, which holds one cell, as the
candidate, and a dequeue of queue 0 takes that cell on the same edge.
Requests then take the read slot for two cycles. The sweep reads queue 0 on
the third edge after the dequeue's read, outside the cancel window, gets
the untrusted word of an empty queue and, with an expired age, would start
a walk on a cell that has already been delivered. Rule 2 fixes it. Bench
case: ``sweep_stale_candidate``.

**Stale head after a second-cell post (pipeline model).** Queue 0 holds A,
posted as a first cell and not yet drained, and B, posted as its second
cell. The dequeue of A commits on the edge on which C commits, so the
enqueue sees two cells with ``same`` and posts next = C on the dequeue's
edge 3. If that post keeps both valid bits, the store keeps head_valid with
head A, and the next dequeue delivers A a second time. Rule 3 fixes it.
Bench case: ``second_cell_post_clear``.

What the models leave out
-------------------------

Neither model covers parity errors in the pipeline, the class of a queue
and the drop counters, timestamps and the age arithmetic, the retry for a
request inside three cycles, more than one walk context, the BIST mode or
the fabric reset. The message model abstracts the timing of every wire.
The pipeline model has no reset and is bounded as described above, its
only traffic of other queues is the read slot they take from the sweep (not
their link-bank slots or buffer writes), and it does not exercise the
allocator's stage-1 register, so the pass-over of the allocation two edges
back is not checked.

The wait of a walk read on a buffered write of its own address is modelled
but not covered. A buffered rewrite leaves the cell's own word in the bank,
which the walk reads again as a null successor, so only a buffered own word
can mislead a walk. With two cells per bank such a word leaves its buffer
before a walk asks for its cell, and removing the wait gives no
counterexample at threshold 2 or 4. This case is left to the bench.
The margin of the design's threshold (7 of 12 entries, which keeps a walk
from causing a credit stall) is not checked either, because the model's
buffers never hold 7 entries. The buffers cannot overflow at any threshold,
since the room check counts on no drain.

The sweep candidate is held while it waits for a read slot, whereas the
design scans the candidate's group again in every cycle and can change or
drop the candidate. Both check the candidate again in the cycle of its
read, and that check is what the model covers.

The progress check holds only while the inputs are idle, so the model does
not show that a waiting walk read is granted within a bounded time under
traffic.
