Thunersee-QM design review
==========================

The plan was reviewed against the requirements before design work began.
Each finding was shown with a concrete failing case, and the plan was then
fixed. The table keeps the result: the failing case, its severity, the fix
or the reason for none, and the test or run that covers it. A test marked
planned does not exist yet or has not passed yet.

Bench runs are named by their plusargs (``+test=NAME``). The message model
and the pipeline model are the Murphi models that ``make model`` runs.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Cells Y1 and Y2 of one packet arrive in consecutive cycles. The
       second tail-table read happens on the edge of the first write, so
       both link after the old tail X and Y1 is lost.
     - serious
     - The enqueue pipeline bypasses the tails of enqueues to the same
       queue still in flight.
     - ``+test=ordering`` (planned), pipeline model (planned)
   * - O2
     - Occupancy was the difference of counts in two tables, each read only
       by its own pipeline. An enqueue linked after a tail that had been
       dequeued, freed and reused in another queue.
     - serious
     - Occupancy, walk lock, broken and discard flags per queue in flops,
       read by every pipeline.
     - ``+test=ordering`` (planned)
   * - O3
     - A cell's own link word was written only when its successor arrived.
       Dequeue of B in A, B, C read C's word from its previous life and sent
       C with a stale EOP and timestamp.
     - serious
     - Each enqueue writes the new cell's own word with a null successor and
       rewrites the old tail's word.
     - ``+test=ordering`` (planned)
   * - O4
     - At one dequeue per cycle every head-table write slot is taken, so
       first-cell updates filled a small buffer in about 40 cycles and
       stopped every enqueue.
     - serious
     - Only dequeue writes the head table, a dequeue that empties its queue
       does not write, and other updates wait in a head update store with
       one entry per queue.
     - ``+test=shallow`` (planned)
   * - O5
     - The sweep read a head in the idle slot between a dequeue's read and
       its write, freed A a second time and sent egress an SOP without its
       EOP.
     - serious
     - The sweep's read overlays dequeue writes in flight and the head
       update store, and a walk start is cancelled while a dequeue of its
       queue is in flight.
     - ``+test=sweep`` (planned), pipeline model (planned)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - After ``core_rst_n`` alone in mid-traffic, queue 5 still showed three
       cells and sent a cell that had just been reissued to ingress.
     - serious
     - Queue state resets to empty, a 128-cycle table clear runs after each
       core reset, and credits are granted only after it.
     - ``+test=resets`` (planned), four-state simulation (planned)
   * - L2
     - ``mbist_mode`` changed under traffic. Dequeues during the march
       returned background data as cell pointers, and the tables kept the
       background.
     - serious
     - ``mbist_mode`` changes only during core reset and holds the
       functional logic in reset. BIST is left through a core reset, and a
       start is ignored unless ``mbist_mode`` is 1.
     - ``+test=bist`` (planned)
   * - L3
     - With a class limit shorter than the arrival of a 1,024-cell packet,
       a drop walk ran past the tail into another queue's cells.
     - serious
     - The null successor marks the tail. The walk frees to it, empties the
       queue and sets discard-to-EOP, and enqueue frees the packet's later
       cells.
     - ``+test=longpacket`` (planned), pipeline model (planned)
   * - L4
     - A walk followed a corrupted successor into queue 40 and freed its
       cells, so two queues shared cells until reset.
     - serious
     - A bad word's successor is never followed or freed. The queue is
       marked broken and answered with error responses until the next core
       reset.
     - ``+test=parity`` (planned)
   * - L5
     - ``fabric_rst_n`` was synchronized again, so an AHB write in the first
       cycle after HRESETn rose was lost, and a fabric reset during a
       class-limit handshake sent 0 to the slices.
     - serious
     - ``fabric_rst_n`` is used as HRESETn on ``fabric_clk``, and the
       crossing's held-data registers have no reset.
     - ``+test=resets`` (planned)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With occupancy split across the tables, both pipelines and the sweep
       needed the other table on every access, so at 80% load the sweep had
       no idle read slot instead of 204.
     - serious
     - Queue state in flops (as O2). The sweep skips empty, locked and
       broken queues without a read, and passes over an expired head when
       no walk context is free.
     - ``+test=sweep``, figure ``sweep_interval_max`` (planned)
   * - B2
     - One- and two-cell packets each need a first-cell write and a dequeue
       write, so the head-table write port needed up to 1.6 writes per cycle
       at 80% load.
     - serious
     - As O4.
     - ``+test=shallow``, ``+test=workload`` (planned)
   * - B3
     - No place for the fields of a cell without a successor fitted the
       budgets. The tail table is not readable by dequeue, and the head word
       would need 70 bits.
     - serious
     - As O3. Three of four link-bank slots are then in use at full rate,
       and beyond two or three walks the banks set the drop rate.
     - ``+test=aging`` at DROP_WALKS 4 and 8 (planned)
   * - B4
     - Round-robin bank allocation with twelve flows interleaved cell by
       cell gave flows 0, 4 and 8 only bank-0 cells, and bank 0 was asked
       for 1.25 accesses per cycle.
     - serious
     - The allocator chooses among banks with free cells (refined in F2),
       and the write buffers and their credit stall are sized.
     - ``+test=banks`` (planned)
   * - B5
     - With one feed point per bump and bumps 50 um apart, the top's drop
       scaled to 2.1 to 2.6% at 1.2 to 1.5 W/mm2, above its 2.0% share.
     - serious
     - VDD and VSS bumps 40 um apart on each rail, each a 16 um pad on the
       M9 straps, with a row of bumps over each row of slice macros.
     - qm_top sign-off ``ir`` with the bumps as sources (planned)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The class of a queue with packets of different classes was not
       defined.
     - minor
     - Class is a property of the queue, taken from the enqueue that makes
       it occupied.
     - ``+test=aging`` (planned)
   * - M2
     - A class limit could pass and wrap between two sweep visits, and the
       timestamp alias time was not stated.
     - minor
     - Limits saturate, and the alias time is stated (65,536 ticks, about
       4.9 ms). The saturation value was lowered in F1.
     - ``+test=aging`` (planned)
   * - M3
     - The least distance before a freed cell is reissued, and how soon a
       dequeue sees a queue's first enqueue, were not stated.
     - minor
     - The interface states both (REUSE_DISTANCE of 16 cycles, and the
       ``enq_credit`` rule for the first enqueue).
     - ``+test=ordering`` (planned)
   * - M4
     - One queue can hold all 1,024 cells, which a 10-bit occupancy cannot
       count.
     - minor
     - Occupancy has 11 bits.
     - ``+test=longpacket`` (planned)
   * - M5
     - A synchronized core reset shorter than the reset pipeline did not
       reach every slice register.
     - minor
     - The synchronized reset is stretched to the pipeline depth plus two
       cycles.
     - ``+test=resets``, four-state simulation (planned)
   * - M6
     - A registered macro output that took a spare latency cycle inside the
       head loop would stretch the loop to four cycles.
     - minor
     - A spare cycle may be used only outside the head loop. There is no
       test of its own, because a stretched loop fails the requests every
       third cycle of ``+test=sweep``.
     - ``+test=sweep``, slice sign-off timing (planned)
   * - M7
     - The requirements count cells as placed, so a size set from synthesis
       alone misses its target.
     - minor
     - DROP_WALKS is set from the placed count.
     - first qm_slice placement runs (planned)
   * - M8
     - Slice port budgets derived for one position did not hold for the
       slice farthest from the stations.
     - minor
     - The budgets are derived from the station hop to the farthest placed
       slice.
     - slice sign-off timing, flat timing of both levels (planned)

Further cases
-------------

These cases came up after the review's findings were fixed, and the
interface carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With class limits saturating at 65,519, five of seven expired
       packets behind a blocked head wrapped to age zero and survived.
     - serious
     - Limits saturate at 32,767, so a packet expires at least 32,768 ticks
       before its age can wrap (Thunersee-QM interface, Drops). Adopted.
     - ``+test=aging`` (planned)
   * - F2
     - With about 992 cells held in blocked queues, LFSR allocation left the
       last free cells in one or two banks, and three live queues then
       needed more than those banks' slots.
     - serious
     - Allocate from the bank with the most free cells, with ties broken at
       random. Rotation on ties was rejected because it brings back the
       twelve-flow pattern of B4 (Thunersee-QM interface, Free pointers and reuse).
       Adopted.
     - ``+test=banks`` (planned)
   * - F3
     - The ``free_`` credits after a core reset were undefined, so a lane
       could hang or overflow.
     - serious
     - The slice's free-pointer credit count resets to zero, and ingress
       grants only after the first ``enq_credit`` after the reset
       (Thunersee-QM interface, Resets). Adopted.
     - ``+test=resets``, message model (planned)
   * - F4
     - A queue locked by a drop walk answered "empty", so the scheduler
       stopped requesting it and its live packets were stranded.
     - serious
     - A retry code (``ptr_empty`` and ``ptr_error`` both high) answers a
       locked queue and a request that comes too soon (Thunersee-QM interface, Dequeue).
       Adopted.
     - ``+test=ordering``, ``+test=longpacket`` (planned)
   * - F5
     - After a reset of one clock domain alone, the class limits read over
       AHB-Lite could differ from the limits in the slices.
     - serious
     - The readable copy lives in the core domain with the slices' reset
       values. A fabric reset keeps the settings, and software writes them
       again after a core reset (Thunersee-QM interface, Resets and Registers). Adopted.
     - ``+test=resets`` (planned)

A later change to the architecture is reviewed in the same way, and its
findings are added here.
