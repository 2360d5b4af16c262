Thunersee-QM design review
==========================

The plan was reviewed against the requirements before design work began.
Each finding was shown with a concrete failing case, and the plan was then
fixed. The table keeps the result: the failing case, its severity, the fix
or the reason for none, and the test or run that covers it, with its state.

Bench runs are named by their plusargs (``+test=NAME``). All twelve pass at
commit 56f8c42 in the sign-off run ``so_top3`` (design and bench groups
only), and "passes" below means that run. The message model and the
pipeline model are the Murphi models that ``make model`` runs, and their
three counterexamples are fixed as Thunersee-QM protocol models states.
The pipeline model has not been run again since the walk arbitration and
the second store port changed, so its rows are marked "not rerun". Flow
runs are named as in ``runs/``. A check marked "not run" has no result.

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
     - ``+test=ordering`` passes, pipeline model (not rerun)
   * - O2
     - Occupancy was the difference of counts in two tables, each read only
       by its own pipeline. An enqueue linked after a tail that had been
       dequeued, freed and reused in another queue.
     - serious
     - Occupancy, walk lock, broken and discard flags per queue in flops,
       read by every pipeline.
     - ``+test=ordering`` passes
   * - O3
     - A cell's own link word was written only when its successor arrived.
       Dequeue of B in A, B, C read C's word from its previous life and sent
       C with a stale EOP and timestamp.
     - serious
     - Each enqueue writes the new cell's own word with a null successor and
       rewrites the old tail's word.
     - ``+test=ordering`` passes
   * - O4
     - At one dequeue per cycle every head-table write slot is taken, so
       first-cell updates filled a small buffer in about 40 cycles and
       stopped every enqueue.
     - serious
     - Only dequeue writes the head table, a dequeue that empties its queue
       does not write, and other updates wait in a head update store with
       one entry per queue.
     - ``+test=shallow`` passes
   * - O5
     - The sweep read a head in the idle slot between a dequeue's read and
       its write, freed A a second time and sent egress an SOP without its
       EOP.
     - serious
     - The sweep's read overlays dequeue writes in flight and the head
       update store, and a walk start is cancelled while a dequeue of its
       queue is in flight.
     - ``+test=sweep`` passes, pipeline model (not rerun)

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
     - ``+test=resets`` passes, four-state simulation not run
   * - L2
     - ``mbist_mode`` changed under traffic. Dequeues during the march
       returned background data as cell pointers, and the tables kept the
       background.
     - serious
     - ``mbist_mode`` changes only during core reset and holds the
       functional logic in reset. BIST is left through a core reset, and a
       start is ignored unless ``mbist_mode`` is 1.
     - ``+test=bist`` passes
   * - L3
     - With a class limit shorter than the arrival of a 1,024-cell packet,
       a drop walk ran past the tail into another queue's cells.
     - serious
     - The null successor marks the tail. The walk frees to it, empties the
       queue and sets discard-to-EOP, and enqueue frees the packet's later
       cells.
     - ``+test=longpacket`` passes, pipeline model (not rerun)
   * - L4
     - A walk followed a corrupted successor into queue 40 and freed its
       cells, so two queues shared cells until reset.
     - serious
     - A bad word's successor is never followed or freed. The queue is
       marked broken and answered with error responses until the next core
       reset.
     - ``+test=parity`` passes
   * - L5
     - ``fabric_rst_n`` was synchronized again, so an AHB write in the first
       cycle after HRESETn rose was lost, and a fabric reset during a
       class-limit handshake sent 0 to the slices.
     - serious
     - ``fabric_rst_n`` is used as HRESETn on ``fabric_clk``, and the
       crossing's held-data registers have no reset.
     - ``+test=resets`` passes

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
     - ``+test=sweep`` passes, ``sweep_interval_max`` 699 against 1,024
   * - B2
     - One- and two-cell packets each need a first-cell write and a dequeue
       write, so the head-table write port needed up to 1.6 writes per cycle
       at 80% load.
     - serious
     - As O4.
     - ``+test=shallow`` and ``+test=workload`` pass, 1,000 enqueues and 1,000 dequeues per 1,000 cycles
   * - B3
     - No place for the fields of a cell without a successor fitted the
       budgets. The tail table is not readable by dequeue, and the head word
       would need 70 bits.
     - serious
     - As O3. Three of four link-bank slots are then in use at full rate,
       and beyond two or three walks the banks set the drop rate.
     - ``+test=aging`` passes at DROP_WALKS 4, drop rate at a second value not run
   * - B4
     - Round-robin bank allocation with twelve flows interleaved cell by
       cell gave flows 0, 4 and 8 only bank-0 cells, and bank 0 was asked
       for 1.25 accesses per cycle.
     - serious
     - The allocator chooses among banks with free cells (refined in F2),
       and the write buffers and their credit stall are sized.
     - ``+test=banks`` passes
   * - B5
     - With one feed point per bump and bumps 50 um apart, the top's drop
       scaled to 2.1 to 2.6% at 1.2 to 1.5 W/mm2, above its 2.0% share.
     - serious
     - VDD and VSS bumps 40 um apart on each rail, each a 16 um pad on the
       M9 straps, with a row of bumps over each row of slice macros.
     - qm_top sign-off ``ir`` with the bumps as sources, not run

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
     - ``+test=aging`` passes
   * - M2
     - A class limit could pass and wrap between two sweep visits, and the
       timestamp alias time was not stated.
     - minor
     - Limits saturate, and the alias time is stated (65,536 ticks, about
       4.9 ms). The saturation value was lowered in F1.
     - ``+test=aging`` passes
   * - M3
     - The least distance before a freed cell is reissued, and how soon a
       dequeue sees a queue's first enqueue, were not stated.
     - minor
     - The interface states both (REUSE_DISTANCE of 16 cycles, and the
       ``enq_credit`` rule for the first enqueue).
     - ``+test=ordering`` passes
   * - M4
     - One queue can hold all 1,024 cells, which a 10-bit occupancy cannot
       count.
     - minor
     - Occupancy has 11 bits.
     - ``+test=longpacket`` passes
   * - M5
     - A synchronized core reset shorter than the reset pipeline did not
       reach every slice register.
     - minor
     - The synchronized reset is stretched to the pipeline depth plus two
       cycles.
     - ``+test=resets`` passes, four-state simulation not run
   * - M6
     - A registered macro output that took a spare latency cycle inside the
       head loop would stretch the loop to four cycles.
     - minor
     - A spare cycle may be used only outside the head loop. There is no
       test of its own, because a stretched loop fails the requests every
       third cycle of ``+test=sweep``.
     - ``+test=sweep`` passes, slice sign-off timing not run
   * - M7
     - The requirements count cells as placed, so a size set from synthesis
       alone misses its target.
     - minor
     - DROP_WALKS is set from the placed count.
     - ``slice_place_1`` and the first synthesis at DROP_WALKS 4 set DROP_WALKS to 4
   * - M8
     - Slice port budgets derived for one position did not hold for the
       slice farthest from the stations.
     - minor
     - The budgets are derived from the station hop to the farthest placed
       slice.
     - slice sign-off timing and flat timing not run, and the budgets are not yet derived for the present outline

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
       before its age can wrap (Thunersee-QM interface, Drops). Fixed.
     - ``+test=aging`` passes
   * - F2
     - With about 992 cells held in blocked queues, LFSR allocation left the
       last free cells in one or two banks, and three live queues then
       needed more than those banks' slots.
     - serious
     - Allocate in rounds that take every bank with a free cell once, so
       the banks are used evenly, in an order drawn from an LFSR, since a
       fixed rotation brings back the twelve-flow pattern of B4 (Thunersee-QM
       slice, Free list). Fixed.
     - ``+test=banks`` passes
   * - F3
     - The ``free_`` credits after a core reset were undefined, so a lane
       could hang or overflow.
     - serious
     - The slice's free-pointer credit count resets to zero, and ingress
       grants only after the first ``enq_credit`` after the reset
       (Thunersee-QM interface, Resets). Fixed.
     - ``+test=resets`` passes, message model
   * - F4
     - A queue locked by a drop walk answered "empty", so the scheduler
       stopped requesting it and its live packets were stranded.
     - serious
     - A retry code (``ptr_empty`` and ``ptr_error`` both high) answers a
       locked queue and a request that comes too soon (Thunersee-QM interface, Dequeue).
       Fixed.
     - ``+test=ordering`` and ``+test=longpacket`` pass
   * - F5
     - After a reset of one clock domain alone, the class limits read over
       AHB-Lite could differ from the limits in the slices.
     - serious
     - The readable copy lives in the core domain with the slices' reset
       values. A fabric reset keeps the settings, and software writes them
       again after a core reset (Thunersee-QM interface, Resets and
       Registers). Fixed.
     - ``+test=resets`` passes

Findings of the bench and the models
------------------------------------

These faults were found after the RTL was written, by the bench and by the
Murphi models, and each fix is in the design or the interface.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In ``+test=shallow`` with class 5 held by the scheduler and dropped,
       each drop walk end took the head update store's only post port, and
       the enqueue that wanted it stalled. The enqueue rate was 961 per
       1,000 cycles at commit 7b35371.
     - serious
     - A second post port on the head update store for walk ends. The rate
       is 999 to 1,000 after it, and the slice grew by about 7,600 cells at
       synthesis (``slice_place_5``).
     - ``+test=shallow`` passes
   * - R2
     - Under full traffic a bank's write buffer need never empty, so a walk
       read that waited for an empty buffer could be held off without end.
       The pipeline model's progress note showed the case.
     - serious
     - The link arbiter grants a walk read while the bank's buffer holds
       fewer than 7 entries, and above that after the drain has taken 15
       free slots in a row, in both cases when no entry has the walk's
       address. A threshold alone held a walk off for good while the
       enqueue kept the buffer at 7 or more (R10).
     - ``+test=shallow`` and ``+test=banks`` pass, pipeline model
   * - R3
     - The bench drove the AHB-Lite inputs on the fabric clock edge, so the
       simulator's ordering within one time step decided what the slave
       sampled.
     - bench fault, none in the design
     - The bench drives the bus 50 ps after the fabric edge.
     - every bench run with AHB-Lite accesses passes
   * - R4
     - A core reset pulse shorter than a cycle ends at the pin before the
       reset reaches the stations, so traffic from before the reset can
       appear on the lane wires for up to 4 cycles after the pin.
     - serious
     - The reset rules of the Thunersee-QM interface (Resets): the senders
       ignore the credit and ``free_`` wires, and egress ignores
       ``ptr_valid``, from the assertion until 8 cycles after the release.
     - ``+test=resets`` passes, with a short pulse
   * - R5
     - An empty answer to a request sent while an enqueue of the queue was
       still in flight made a scheduler stop requesting the queue, and the
       cell stayed in it (message model).
     - serious
     - An empty answer is proof only for enqueues whose ``enq_credit`` was
       seen before the request was launched (Thunersee-QM protocol models,
       Rules).
     - bench case ``empty_before_credit``, not in the bench run of commit
       56f8c42
   * - R6
     - The sweep read a queue that a dequeue had emptied while its candidate
       waited, and with an expired age would have started a walk on a
       delivered cell (pipeline model).
     - serious
     - The sweep checks its candidate again in the cycle of its read
       (Thunersee-QM protocol models, Rules).
     - bench case ``sweep_stale_candidate``, not in the bench run of commit
       56f8c42, pipeline model (not rerun)
   * - R7
     - After a second-cell post on a dequeue's edge 3, the store kept
       head_valid with the old head, and the next dequeue delivered that
       cell a second time (pipeline model).
     - serious
     - A dequeue clears the store per field group (Thunersee-QM protocol
       models, Rules).
     - bench case ``second_cell_post_clear``, not in the bench run of
       commit 56f8c42, pipeline model (not rerun)
   * - R8
     - The allocator passed over the groups of its two previous allocations
       and sent nothing when the chosen bank had no other group, so it
       paused while it held credit and free cells.
     - serious
     - The group registers are built with the allocated cell left out, so
       they are exact, and nothing is passed over (Thunersee-QM slice, Free
       list).
     - ``+test=shallow``, free pointer stream after a core reset
   * - R9
     - The walks shared one request register, so they read one link word per
       cycle whatever DROP_WALKS was, and one sweep visit dropped one
       packet. A held class was dropped at about half a cell per cycle.
     - serious
     - Every walk context asks for its own bank and reads ahead to the
       successor, one walk read per bank per cycle, two free ports, one
       waiting start, and a walk frees every expired packet at the head of
       its queue. A walk waits for an append to a one-cell queue instead of
       stalling the enqueue (Thunersee-QM slice, Drop walks).
     - ``+test=shallow``, held class at full rate
   * - R10
     - A walk read waited while its bank's write buffer held 7 entries or
       more, which the enqueue can keep up without end, and the waiting read
       held every other walk.
     - serious
     - As in R2, and the walks no longer share a request register.
     - ``+test=shallow``, walk beside a full write buffer
   * - R11
     - The allocator chose the bank with the most free cells one cycle late,
       so its choice followed the returns of the dequeue, and runs of one
       bank in allocation, writes and reads stalled the enqueue on buffer
       room with pointers used in order.
     - serious
     - Allocation in rounds, as in F2.
     - ``+test=banks``, twelve flows requested in turn

A later change to the architecture is reviewed in the same way, and its
findings are added here.
