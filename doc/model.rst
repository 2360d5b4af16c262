Thunersee-QM protocol models
============================

Two Murphi models in ``model/murphi/`` check the link protocol of a slice
before its RTL is written. The message model (``messages.m``) follows the
messages between ingress, one slice, the egress scheduler and buffer read
across the ``enq_``, ``deq_``, ``free_`` and ``ptr_`` links and across a core
reset. The pipeline model (``pipeline.m``) steps the slice pipeline of the
Thunersee-QM slice chapter one clock edge at a time, with both tables, the
link words, the per-queue state, the head update store, the write buffers,
the age sweep and a drop walk. Both check cell ownership, the data and order
of every delivered cell, and that the slice cannot hang.

The rules that the models forced are stated under Rules. The slice RTL and
the testbench follow them, and each counterexample is also a bench case in
``tests/cases/``.

Running the models
------------------

``make model`` runs both models through ``model/murphi/Makefile``. Each
model is translated by rumur, compiled with ``-O2 -mcx16`` and run with four
threads under a time limit of five minutes. The make prints one result line
per model and fails if a model reports an error, runs out of time or does
not finish. Build products and logs go to ``build/murphi/``.

When a model fails, its log holds the counterexample trace, one clock edge
(pipeline) or one message (message model) per step, with the state fields
that changed.

Message model
-------------

The message model has two queues, three cells, two enqueue credits, one
dequeue credit and a free-pointer depth of two. Every agent is a state
machine that reacts to one message at a time, and a message that its state
does not expect is an error. Each wire includes its top station, and the
enqueue wire includes the slice's enqueue FIFO. The slice handles an
enqueue, a dequeue, a free credit or a step of a drop walk atomically.

============= ==============================================================
Agent         Behaviour in the model
============= ==============================================================
ingress       sends an enqueue with a pointer it holds and a credit, builds
              packets per queue from SOP to EOP, returns a free credit as
              it takes a pointer into use
scheduler     requests only queues it believes occupied, and learns of an
              enqueue as ingress sends it
egress        takes every response, checks that cells of a queue form whole
              packets, and holds a delivered cell in buffer read
slice         links, refuses or discards each enqueue, answers each request
              with one of the four codes, sends free pointers while it holds
              credits, runs one drop walk at a time, and can mark a queue
              broken
core reset    asserts at the pin, reaches the slice later, is released at
              the pin, then in the top, then in the slice, and ends with
              the table clear
============= ==============================================================

Time is not modelled. Two timing facts stand in as guards. A delivered cell
returns to the free list only after buffer read has released it, which is
what REUSE_DISTANCE buys, and the table clear ends only after buffer read
has released every cell, since 128 cycles outlast REUSE_DISTANCE. While the
top is in reset and the slice is not yet, the slice is held still, because
its outputs die in the top stations and its inputs are empty.

After traffic stops (no more enqueues and no more resets), every path must
come to rest, with all credits back with their senders, every queue empty
or broken, no walk running and buffer read idle. A state without a
successor that is not at rest is reported as a deadlock.

=========================================== ===============================================
Check                                       Meaning
=========================================== ===============================================
a cell has at most one holder               free list, wires, ingress, queues, buffer read
every cell has a holder in steady state     no cell is lost outside a reset
a delivered cell is held back from reuse    no free pointer for a cell buffer read holds
credits are conserved                       per link, in steady state
no credit is counted twice                  per link, at all times
unexpected messages                         credit beyond the depth, free pointer before
                                            the grant, transfer into a slice in reset,
                                            response without a request, SOP inside an
                                            open packet
deadlock                                    every path comes to rest once traffic stops
=========================================== ===============================================

Pipeline model
--------------

The pipeline model has two queues and four cells in two link banks of two
cells. One rule fires per clock edge and computes every register from the
state before the edge, so the model follows the edge tables of the slice
chapter (dequeue edges 1 to 4, enqueue edges 1, R, R + 1 and R + 2, sweep
edges S to S + 3 and walk edges K to K + 4). The inputs of each cycle are
free: an enqueue to either queue with or without EOP, a dequeue request for
either queue, the bank that the allocator picks and the result of the age
compare.

======================== ======== ===========================================================
Item                     Design   Model
======================== ======== ===========================================================
queues, cells            128,     2, 4 (two banks of two cells)
                         1,024
enqueue credits and FIFO 8        2
free-pointer depth       up to 31 2
write buffer per bank    12       3, with the same room check
reuse delay line         16       1 stage (ingress can hold a pointer for any time)
drop walk contexts       8        1
sweep revisit            16       a queue is not a candidate while its visit is in flight
allocator tie break      LFSR     free choice while both banks can give a cell
age compare              ages     free choice, drawn on edge S + 1
======================== ======== ===========================================================

Timestamps, classes and parity are left out. A timestamp travels with SOP
and EOP in every word, so the checks on SOP and EOP cover its path. The
scheduler keeps the three-cycle spacing of one queue, so the retry for a
request inside three cycles is not exercised here (the bench covers it).

The model keeps a reference list of each queue in link order, next to the
design state. A link word of a cell that has left its queue, and the table
words of an empty queue, are made undefined, so a pipeline that uses such a
word fails on the read. The occupancy in the per-queue state is the length
of the reference list.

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
walk start and frees                        a walk starts at an SOP head of an occupied,
                                            unlocked queue and frees the reference head
walk post                                   the new head and its successor match the
                                            reference
untrusted words                             no decision reads a word of an empty queue
                                            or of a dead cell
ports                                       write buffer overflow, two head-table writes
                                            or two store posts on one edge, a walk and an
                                            enqueue freeing on one edge, a cell freed or
                                            allocated twice
lock                                        a queue is locked exactly while a walk holds it
progress                                    once traffic stops, no more than 10 cycles
                                            pass without progress before the slice is at
                                            rest
=========================================== ===============================================

Rules
-----

The models made these rules of the design. The first three come from
counterexamples, the others are choices where the specification left a
rule open.

1. **An empty answer is proof only for settled enqueues.** A response with
   ``ptr_empty`` alone shows that the queue held none of the enqueues whose
   ``enq_credit`` was seen before the request was launched. A scheduler
   that stops requesting a queue on such an answer must resume it if any
   enqueue of the queue was sent without its credit seen before that
   launch, or was sent after the launch.
2. **The sweep checks its candidate again at the read slot.** A candidate
   waits for a head-table read slot that dequeue leaves idle. In the cycle
   of its read the sweep drops the candidate, without a read, unless the
   queue is still occupied and unlocked in the queue state of that cycle.
3. **A dequeue clears the store per field group.** On its edge 4 a dequeue
   clears head_valid if it used it and no post on its edge 3 wrote the head
   fields, and clears next_valid if it used it and no post on its edge 3
   wrote next. A second-cell post on edge 3 therefore keeps next_valid but
   not head_valid.
4. A walk start is cancelled by every valid request of the queue in the
   windows of the slice chapter, whatever its code.
5. A commit that refuses its cell (discard or broken queue) writes no link
   word and so never stalls for buffer room.
6. When both writes of one enqueue go to one bank, the own word enters the
   buffer before the old tail's word.
7. The allocator passes over the groups of the allocations made on the two
   previous edges, not the last two allocations of the bank whatever their
   age, so a bank whose free cells lie in those groups recovers after two
   cycles. If the chosen bank has no cell to give, nothing is allocated in
   that cycle.
8. A walk request that is not granted stays in the request register and
   asks again on every edge.
9. After a visit reads its candidate, the scan continues in the same cycle
   from the queue after it.
10. Ingress counts the first ENQ_CREDITS ``enq_credit`` pulses after a
    reset as the grant and the later ones as returns, in FIFO order.

Counterexamples
---------------

**Empty answer for an enqueue in flight (message model).** Ingress sends a
cell to an empty queue, and the scheduler, told of the enqueue, requests
the queue before the cell leaves the enqueue FIFO. The slice answers empty,
which the interface allows. A scheduler that takes ``ptr_empty`` as zero
occupancy and waits for the next enqueue never requests the queue again,
and the cell stays in it. The same happens when the enqueue is sent while
the empty answer to an earlier request is still on its way. Rule 1 fixes
both. Bench case: ``empty_before_credit``.

**Sweep reads a queue that was emptied while its candidate waited
(pipeline model).** The scan registers queue 0, which holds one cell, as the
candidate, and a dequeue of queue 0 takes that cell on the same edge.
Requests for queue 1 then take the read slot for two cycles. The sweep
reads queue 0 on the third edge after the dequeue's read, outside the
cancel window, finds the untrusted word of an empty queue and, with an
expired age, would start a walk on a cell that has already been delivered.
Rule 2 fixes it. Bench case: ``sweep_stale_candidate``.

**Stale head after a second-cell post (pipeline model).** Queue 0 holds A,
posted as a first cell and not yet drained, and B, posted as its second
cell. The dequeue of A commits on the edge on which C is enqueued, so the
enqueue sees two cells with ``same`` and posts next = C on the dequeue's
edge 3. Reading the edge 4 clear as "leave both bits when a post was made",
the store keeps head_valid with head A, and the next dequeue delivers A a
second time. Rule 3 fixes it. Bench case: ``second_cell_post_clear``.

What the models leave out
-------------------------

Neither model covers parity errors in the pipeline, the class of a queue
and the drop counters, timestamps and the age arithmetic, the retry for a
request inside three cycles, more than one walk context, the BIST mode or
the fabric reset. The message model abstracts the timing of every wire,
and the pipeline model starts after the table clear and has no reset. The
progress check runs only after traffic stops: under unlimited traffic a
walk read, which waits for an empty write buffer on its bank, can be held
off for as long as that buffer never empties.
