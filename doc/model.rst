Thunersee-QM protocol models
============================

Two Murphi models in ``model/murphi/`` check the link protocol of a slice.
The message model (``messages.m``) follows the messages between ingress, one
slice, the egress scheduler and buffer read across the ``enq_``, ``deq_``,
``free_`` and ``ptr_`` links and across a core reset. The pipeline model
(``pipeline.m``) steps the slice pipeline of the Thunersee-QM slice chapter
one clock edge at a time, with both tables, the link words, the per-queue
state, the head update store, the write buffers, the free list, the age
sweep, one drop walk context and the waiting walk start. Both check cell ownership, the data and
order of every delivered cell, and that the slice cannot hang.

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

A walk ends at the EOP of its packet or when its queue empties. The sweep
can start the next walk of the same queue at once, which covers a walk of
the design that goes on to the next expired packet.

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
sweep edges S - 1 to S + 3 and walk edges K to K + 4. A walk starts in the
head phase at the head that the sweep found expired. The walk context asks
for a link read in every cycle in which it holds no read, starting in the
cycle after the walk start. Its word is registered one edge after the
grant, it decides on the word in the next cycle, and it frees, posts or
clears one edge after the decision. While it decides on a word whose
successor is not null, it already asks for the successor's word, and the
word is registered only if the decision moves the walk to the successor. A
walk that frees cells therefore decides in every second cycle. The inputs
of each cycle are free within the limits below: an enqueue to either queue,
a dequeue request for either queue, a request for a queue outside the model
that takes the head-table read slot from the sweep, the result of the age
compare, and what the walk does with the word it holds.

========================= ============= ========================================================
Item                      Design        Model
========================= ============= ========================================================
queues, cells             128, 1,024    2, 4 (two banks of two cells)
enqueue credits, FIFO     8             2
free-pointer depth        up to 31      2
write buffer per bank     12            3, with the same room check
walk read threshold       below 7       below 2 entries in bank 0, below 1 in bank 1
walk read patience        16th slot     2nd free slot
drop walk contexts        4             1, which can keep its word for up to 3 cycles
waiting walk starts       1             1
walk free ports           2             1
reuse delay line          16            1 stage, since ingress can hold a pointer for any time
sweep candidate           rescanned     held until its read slot, then checked again
                          each cycle
sweep revisit             16 cycles     not while the queue's visit is in flight
allocator stage 1         registered    folded in, so a freed cell can be given one cycle early
tail bypass entry         kept          dropped two edges after its commit, when the table
                                        holds its tail
age compare               ages          free for an SOP head, drawn on edge S + 1, and for the
                                        SOP word of a walk in the head phase
packets                   any length    one or two cells
scheduler                 any queue     queues that hold cells, at most once in three cycles
========================= ============= ========================================================

Timestamps, classes and parity are left out. A timestamp travels with SOP
and EOP in every word, so the checks on SOP and EOP cover its path.

The walk threshold and its patience are scaled with the buffer. A buffer
holds at most two entries per address, so with two cells per bank it never
holds more than four, and a threshold of 7 would never hold a walk back.
With 2 of 3 a walk read can be granted ahead of a waiting write and can
also be held back by the count. The design gives the slot to the drain for
at most 15 free slots in a row while a walk read waits, and the model for
one, so the walk is owed the next free slot. A read that is owed its slot
passes the threshold only when the buffer is at the threshold again without
the walk's address. With two cells per bank that needs a third write of the
bank's other cell, which the model cannot reach at threshold 2. Bank 1
therefore grants a walk read below 1 entry, and bank 0 below 2. The model
then reaches a walk read ahead of a buffered write, the drain going first
because of the count, and an owed read granted past a buffered write.

The design has several walk contexts. They share one port for the store
posts, clears, unlocks, queue flags and the drop report, and two ports of
the free list. A context that does not get the ports that its decision
needs keeps its word and decides again in a later cycle, from the queue
state of that cycle. The model has one context, and the other contexts are
represented by letting it keep its word for up to three cycles in a row.
That is the longest wait for the port among four contexts, which take it in
turn. A word that sends the walk to read its cell again is never kept,
because that decision needs no port. A read of the successor that the
context asked for while it kept its word is dropped, and the context asks
again after the decision.

The walk does not decide while its queue holds exactly one cell and the
enqueue holds a descriptor of that queue at its commit stage, whether that
descriptor commits in the cycle, waits for buffer room or is refused. It
decides in a later cycle from the queue state of that cycle, when the
append has made two cells or the descriptor has left. The enqueue never
waits for a walk. The model takes the one-cell condition from the
occupancy of the cycle, which the per-context flag of the design follows.

When the context is busy, the sweep puts one more start into the waiting
start register and locks its queue. The waiting start takes the context on
the edge after the one that ends the walk, in the head phase at the head
that it locked, and the sweep starts a walk only while the context or the
register is free. With two queues the model reaches a walk of each queue,
one running and one waiting.

Every walk starts in the head phase, so its first decision is on the word
of the head that the sweep found expired, and the age compare is drawn
again for it. The walk then either frees that packet or posts the same head
and unlocks the queue. In the head phase the age compare of the head is
drawn whenever its word shows SOP. An expired head is then freed as a word
of the cells phase, as the design does while the sweep is enabled, so one
walk can drop several packets in turn. Next to the walk context the model
keeps whether the walk has freed part of a packet that it has not reported
yet, and it checks that every dropped packet is reported once, at the free
of its EOP cell or at the free that empties the queue.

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
walk start and frees                        a walk starts, or waits, at the SOP head of an
                                            occupied, unlocked queue, a waiting start
                                            still finds its head when it takes the
                                            context, and the walk frees the reference
                                            head, with its SOP and EOP, and goes on to
                                            the reference successor
walk post                                   the new head and its successor match the
                                            reference
drop report                                 every packet that a walk frees, whole or up to
                                            an empty queue, is reported once, and a walk
                                            that posts or empties its queue has reported
                                            them all
untrusted words                             no decision uses a word of an empty queue or
                                            of a cell outside its queue
ports                                       write buffer overflow, two head-table writes
                                            on one edge, two store posts to one queue on
                                            one edge, a cell freed twice, a pointer beyond
                                            the free depth
lock and discard                            a queue is locked exactly while the walk or
                                            the waiting start holds it, and a queue in
                                            discard state is empty
progress                                    while the inputs are idle, at most 10 cycles
                                            pass without progress unless the slice is at
                                            rest
=========================================== ===============================================

Results
-------

Both models pass. In the pipeline model a walk starts in the head phase,
reads one cell ahead, yields to a pending enqueue on a queue of one cell
and can have one start waiting while its context is busy. Its decisions
can wait for their ports, a walk in the head phase goes on through expired
packets and reports each drop at its EOP, a waiting walk read is owed a
slot after a run of drains, and the allocator takes the banks in turn. The
run found no counterexample, so it adds no bench case.

======== ============================================= ========== =========== ======== ======
Model    Configuration                                 States     Rules fired Time (s) Result
======== ============================================= ========== =========== ======== ======
messages 2 queues, 3 cells, credits 2, 1 and 2         4,038,516  21,814,769  86       pass
pipeline 2 queues, 4 cells, 12 cycles from 5 starts    8,294,713  17,523,187  180      pass
pipeline the same, with no yield of the walk           33,929     59,181      3        fail
pipeline the same, yielding on two or more cells       33,929     59,181      2        fail
         instead of one
pipeline the same, yielding only when the walk would   118,652    232,325     8        fail
         post, not when it would free
======== ============================================= ========== =========== ======== ======

The two passes come from one run of ``make model`` with four threads on a
shared machine with a load of about 12, which took 266 seconds in all with
both verifiers already built. The translation and compile of the pipeline
model take about 90 seconds more. Two earlier runs of the same state space
gave 8,301,987 states in 171 seconds and 8,301,888 states in 176 seconds.

The three failing rows test rule 5 below, with one thread. In each of them
the walk may decide on a queue of one cell in the cycle in which the
enqueue commits to it. The first two report ``two store posts to one queue
on one edge`` seven cycles after warm-up 1. Queue 1 holds a single-cell
packet whose head the sweep found expired, and the walk that starts there
finds the head no longer expired, so it posts that head without a
successor. An enqueue of queue 1 commits in the same cycle, sees one cell
and posts its cell as the second, and both posts reach the store on one
edge. The third row keeps the yield for a post, so the walk frees the cell
instead. It reports ``dequeue delivered a cell out of order`` eight cycles
after warm-up 1. The enqueue rewrites the freed cell's word as the old tail
and posts its own cell as the second. That post lands on the edge of the
walk's clear and outlives it, the head table still names the freed cell,
and the next dequeue of queue 1 delivers the freed cell instead of the new
one.

Each rule of the slice chapter below was also removed from the model in
turn, with one thread. Each removal gives a counterexample, so none of them
can be dropped. The figures are the states explored until the error and the
time of the verifier. Without the check that a walk goes on to the
reference successor, the removal of the cells-phase read-again passes
(9,084,977 states), because the wrong free shows only at the walk's next
read, after the bound.

================================================== ================================================== ========= ========
Rule removed                                       Check that fails                                   States    Time (s)
================================================== ================================================== ========= ========
tail bypass                                        enqueue linked after an untrusted tail word, in    1         0
                                                   warm-up 1
``same`` in the enqueue cases                      dequeue followed a wrong next pointer              63,388    5
write-buffer bypass of the dequeue read            dequeue used an unwritten link word                21,537    1
visit cancel for a dequeue read on S - 2 or S - 1  drop walk started on a stale head                  20,405    1
walk-start cancel for a dequeue read on S + 1 to   drop walk started on an empty queue                858       0
S + 3
drain clear kept for a post on S + 1 or S + 2      dequeue followed an untrusted next pointer         1,472,301 120
walk reads again on a null successor (cells phase) drop walk went on to a wrong successor             840,854   61
walk reads again on a null successor (head phase)  drop walk posted a wrong next head                 14,361    1
walk yield to a pending enqueue on a queue of one  two store posts to one queue on one edge           33,929    3
cell
the same, kept only for a post                     dequeue delivered a cell out of order              118,652   8
drop report when the queue empties mid-packet      drop walk ended before it reported its packet      1,256     0
drop report at EOP, made at the post instead       drop walk ended before it reported its packet      8,478     1
rule 2 below                                       sweep judged an untrusted head word                224,978   18
rule 3 below                                       dequeue delivered a cell out of order              3,936,814 321
================================================== ================================================== ========= ========

The variants below pass. The yield that waits only for a descriptor that
commits in the cycle, rather than for every descriptor at the commit stage,
was run with one thread on this model before the check of the walk's
successor was added, and gave 9,078,958 states in 769 seconds. At this size
no check depends on the difference, which the design needs only because the
commit is known too late for the walk's decision.

The other variants were run with four threads on the model before the
walks read ahead, yielded to the enqueue and started in the head phase, and
have not been run again. The first two show a gap of the model, which is
explained under What the models leave out. The threshold, patience and
merge rows show that no check depended on the exact threshold, on the
patience or on the merge rule at this size.

======================================================== ========== ==================
Variant                                                  States     Result
======================================================== ========== ==================
the walk yields only to a descriptor that commits        9,078,958  pass
walk read without the wait on a buffered write of its    7,137,098  pass, not rerun
address
the same with threshold 4 in both banks, so the count    7,083,925  pass, not rerun
never holds a walk read back
walk read only from an empty buffer (threshold 1 in      7,014,775  pass, not rerun
both banks)
threshold 2 in both banks                                7,055,274  pass, not rerun
threshold 3 in both banks                                7,035,305  pass, not rerun
threshold 4 in both banks                                7,055,122  pass, not rerun
no patience, so a walk read waits while the count is at  7,069,432  pass, not rerun
the threshold
a write to the address of the oldest entry replaces it   7,063,472  pass, not rerun
======================================================== ========== ==================

The pipeline model counts the events below with ``cover`` statements.
Rumur reports a cover that is never hit as an error, so ``make model``
fails unless every one of them is reached, and the log lists how often
each was hit. The counts come from the passing run above and vary slightly
between runs with four threads.

============================================================================ ==========
Event                                                                        Times hit
============================================================================ ==========
One address is held twice in a buffer                                        26,410
Walk yields to a descriptor that commits                                     168,834
Walk keeps its word                                                          1,019,346
Walk decides on a queue of two or more cells as the enqueue commits to it    72,342
Enqueue commits to another queue as the walk decides                         332,748
Walk frees an expired head in the head phase and goes on                     347,943
Walk frees an expired head that is its queue's last cell, without EOP        140,577
Walk empties its queue in the middle of a packet                             140,577
Walk posts as the enqueue commits to its queue                               36,025
Walk read waits for its address to leave the buffer                          313,220
Walk read granted ahead of a buffered write                                  79,659
Owed walk read granted past the threshold                                    989
Walk keeps the successor's word that it read ahead                           170,295
Walk drops the successor's word that it read ahead                           315,691
Walk read waits for the buffer count                                         36,168
Both store ports post on one edge                                            53,435
Waiting start takes the context                                              13,541
Start waits while the context is busy                                        126,817
Walk frees and the enqueue refuses a cell on one edge                        138
============================================================================ ==========

Two more events of rule 5 are not reached, so the model has no cover for
them. A walk does not meet a descriptor of its one-cell queue that waits
for buffer room within the bound, and it never meets a refused one, since
a queue in discard state is empty. The yield for a descriptor that does
not commit is therefore not exercised, which matches the passing variant
above.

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
5. A walk context does not decide while its queue holds exactly one cell
   and the enqueue holds a descriptor of that queue at its commit stage,
   whether or not that descriptor commits in the cycle. It decides in a
   later cycle from the queue state of that cycle. With two or more cells
   the walk neither frees the tail nor posts a second cell, so both commit
   on one edge. A commit to another queue goes ahead, because the walks
   post on their own store port and free on their own free-list ports. The
   enqueue never waits for a walk.
6. A commit that refuses its cell (discard or broken queue) writes no link
   word, so it never stalls for buffer room.
7. When both writes of one enqueue go to one bank, the own word enters the
   buffer before the old tail's word.
8. The allocator takes the lowest free cell of the next bank in turn after
   the bank of the latest allocation, passing over banks without a free
   cell. The cell's bitmap bit clears on its allocation edge, so no later
   allocation needs to pass over it.
9. A walk context asks for its link read in every cycle in which it holds
   no read, and a read that is not granted asks again in the next cycle.
   While the context holds a word whose successor is not null, it asks for
   the successor's word and keeps that read only if its decision in the
   same cycle frees the cell without emptying the queue. A context that
   holds a word decides in the first cycle in which it gets the ports that
   its decision needs and rule 5 lets it, from the queue state of that
   cycle. Reading the cell again needs no port.
10. The drain clear of a visit is skipped whole when the enqueue posts to
    the queue on edge S + 1 or S + 2. The entry then still matches the
    head-table word, so nothing is lost.
11. A walk reports a drop when it frees an EOP cell or empties its queue,
    not when it posts the new head. A walk that goes on through several
    expired packets therefore reports each of them once.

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
request inside three cycles, the BIST mode or the fabric reset. The message
model abstracts the timing of every wire. The pipeline model has no reset
and is bounded as described above, and its only traffic of other queues is
the read slot they take from the sweep (not their link-bank slots or buffer
writes). It folds the allocator's stage-1 registers in, so a freed cell can
be given one cycle earlier than in the design and the exact group registers
are not checked.

The pipeline model has one walk context, and the others appear only as the
cycles for which it keeps its word. It does not cover two walks on one
edge, the two free ports and their order among the contexts of each half,
the turn of the store port, or the choice among the contexts that ask to
read one bank. The yield of rule 5 concerns only the context that holds the
lock of the descriptor's queue, and the kept words cover the cycles in
which that context waits for its ports. One start can wait, as in the
design, but the model cannot show a waiting start that finds several
contexts busy or a choice among free contexts.

The wait of a walk read on a buffered write of its own address is modelled
but not covered. A buffered rewrite leaves the cell's own word in the bank,
which the walk reads again as a null successor, so only a buffered own word
can mislead a walk. With two cells per bank such a word leaves its buffer
before a walk asks for its cell, and removing the wait gives no
counterexample at the model's thresholds or at threshold 4. This case is left to the bench.
The margin of the design's threshold (7 of 12 entries, which keeps a walk
from causing a credit stall) is not checked either, because the model's
buffers never hold 7 entries. The buffers cannot overflow at any threshold,
since the room check counts on no drain.

The sweep candidate is held while it waits for a read slot, whereas the
design scans the candidate's group again in every cycle and can change or
drop the candidate. Both check the candidate again in the cycle of its
read, and that check is what the model covers.

The progress check holds only while the inputs are idle. The model reaches
the owed grant of a walk read, but it does not show that a waiting walk
read is granted within 16 free slots under traffic, because its buffers
cannot stay at the threshold for long. The model without the patience
passes as well.
