-- Thunersee-QM slice pipeline

const
  QUEUE_COUNT: 2;
  CELL_COUNT: 4;
  CELLS_PER_BANK: 2;
  BANK_COUNT: 2;
  ENQ_CREDITS: 2;
  FREE_DEPTH: 2;
  BUFFER_DEPTH: 3;
  -- The design grants a walk read below 7 of 12 buffer entries, and at the
  -- free slot after 15 in a row that went to the drain. The model scales
  -- these to 2 of 3 and one slot. Bank 1 grants below 1 entry, because an
  -- owed read passes the threshold only if the buffer is at the threshold
  -- again without the walk's address, and at threshold 2 that takes a third
  -- write of the bank's other cell.
  WALK_THRESHOLD: 2;
  LOW_THRESHOLD: 1;
  WALK_PATIENCE: 2;
  -- A context that loses a port to another context keeps its word. The
  -- model has one context and lets it keep the word for up to three cycles
  -- in a row, the longest wait for the store port among four contexts.
  HOLD_LIMIT: 3;
  PROGRESS_LIMIT: 10;
  WARMUP_CYCLES: 40;
  WARMUPS: 5;

type
  queue_t: 0..QUEUE_COUNT-1;
  cell_t: 0..CELL_COUNT-1;
  bank_t: 0..BANK_COUNT-1;
  occupancy_t: 0..CELL_COUNT;

  code_t: enum { Delivered, Empty, Retry };
  walk_input_t: enum { WalkDecides, WalkExpired, WalkHolds };
  post_t: enum { NoPost, FirstCell, SecondCell };
  phase_t: enum { CellsPhase, HeadPhase };

  link_word_t: record
    successor: cell_t;
    sop: boolean;
    eop: boolean;
  end;

  head_word_t: record
    head: cell_t;
    head_sop: boolean;
    head_eop: boolean;
    next: cell_t;
  end;

  tail_word_t: record
    tail: cell_t;
    tail_sop: boolean;
    tail_eop: boolean;
  end;

  descriptor_t: record
    queue: queue_t;
    cell: cell_t;
    sop: boolean;
    eop: boolean;
  end;

  store_entry_t: record
    head_valid: boolean;
    next_valid: boolean;
    head: cell_t;
    head_sop: boolean;
    head_eop: boolean;
    next: cell_t;
  end;

  buffer_entry_t: record
    cell: cell_t;
    word: link_word_t;
  end;

  write_buffer_t: record
    entry: array [0..BUFFER_DEPTH-1] of buffer_entry_t;
    count: 0..BUFFER_DEPTH;
  end;

  bitmap_t: array [cell_t] of boolean;

  queue_flags_t: record
    locked: boolean;
    discard: boolean;
  end;

  -- reference list of a queue, in link order
  reference_t: record
    entry: array [0..CELL_COUNT-1] of descriptor_t;
    count: occupancy_t;
  end;

  -- dequeue stages
  request_t: record
    valid: boolean;
    queue: queue_t;
  end;

  head_read_t: record
    valid: boolean;
    queue: queue_t;
    code: code_t;
    last: boolean;
    word: head_word_t;
    expected: descriptor_t;
  end;

  head_write_t: record
    valid: boolean;
    queue: queue_t;
    delivered: boolean;
    last: boolean;
    next: cell_t;
    link: link_word_t;
    used_head: boolean;
    used_next: boolean;
    posted_head: boolean;
    posted_next: boolean;
  end;

  -- enqueue stages
  enqueue_slot_t: record
    valid: boolean;
    item: descriptor_t;
  end;

  fifo_t: record
    entry: array [0..ENQ_CREDITS-1] of descriptor_t;
    count: 0..ENQ_CREDITS;
  end;

  tail_read_t: record
    valid: boolean;
    item: descriptor_t;
    word: tail_word_t;
  end;

  commit_t: record
    valid: boolean;
    item: descriptor_t;
    linked: boolean;
    post: post_t;
    rewrite: boolean;
    old_tail: tail_word_t;
  end;

  tail_bypass_t: record
    valid: boolean;
    age: 0..1;
    queue: queue_t;
    word: tail_word_t;
  end;

  -- sweep stages
  candidate_t: record
    valid: boolean;
    queue: queue_t;
  end;

  visit_t: record
    valid: boolean;
    queue: queue_t;
    word: head_word_t;
    drain: boolean;
    cancel_walk: boolean;
    posted: boolean;
    expired: boolean;
  end;

  -- drop walk
  walk_context_t: record
    active: boolean;
    queue: queue_t;
    cell: cell_t;
    phase: phase_t;
    unreported: boolean;
  end;

  walk_read_t: record
    valid: boolean;
    cell: cell_t;
    word: link_word_t;
    keep: boolean;
  end;

  waiting_start_t: record
    valid: boolean;
    queue: queue_t;
    cell: cell_t;
  end;

  walk_effect_t: record
    valid: boolean;
    queue: queue_t;
    frees: boolean;
    cell: cell_t;
    post: boolean;
    clears: boolean;
    word: head_word_t;
    next_valid: boolean;
  end;

  -- free list and ingress
  cell_slot_t: record
    valid: boolean;
    cell: cell_t;
  end;

  slice_t: record
    -- memories
    link: array [cell_t] of link_word_t;
    head_table: array [queue_t] of head_word_t;
    tail_table: array [queue_t] of tail_word_t;
    buffer: array [bank_t] of write_buffer_t;

    -- per-queue state and head update store
    flags: array [queue_t] of queue_flags_t;
    store: array [queue_t] of store_entry_t;
    reference: array [queue_t] of reference_t;

    -- dequeue
    request: request_t;
    head_read: head_read_t;
    head_write: head_write_t;

    -- enqueue
    enq_input: enqueue_slot_t;
    fifo: fifo_t;
    tail_read: tail_read_t;
    commit: commit_t;
    bypass: array [0..1] of tail_bypass_t;

    -- age sweep
    scan_pointer: queue_t;
    candidate: candidate_t;
    visit_read: visit_t;
    visit_overlay: visit_t;
    visit_compare: visit_t;

    -- drop walk
    walk: walk_context_t;
    walk_read: walk_read_t;
    walk_word: walk_read_t;
    walk_held: 0..HOLD_LIMIT;
    waiting: waiting_start_t;
    walk_refused: 0..WALK_PATIENCE-1;
    walk_effect: walk_effect_t;

    -- free list
    bitmap: bitmap_t;
    last_bank: bank_t;
    free_out: cell_slot_t;
    delay: cell_slot_t;
    free_credits: 0..FREE_DEPTH;

    -- ingress
    pool: bitmap_t;
    packet_open: array [queue_t] of boolean;
    enq_credits: 0..ENQ_CREDITS;
  end;

var
  slice: slice_t;
  idle_cycles: 0..PROGRESS_LIMIT;

-- Shared procedures

function pool_size(): 0..CELL_COUNT;
var count: 0..CELL_COUNT;
begin
  count := 0;
  for c: cell_t do
    if slice.pool[c] then
      count := count + 1;
    end;
  end;
  return count;
end;

function bank_of(c: cell_t): bank_t;
begin
  return c / CELLS_PER_BANK;
end;

function occupancy(q: queue_t): occupancy_t;
begin
  return slice.reference[q].count;
end;

function overlay(q: queue_t; word: head_word_t): head_word_t;
var result: head_word_t;
begin
  result := word;
  if slice.store[q].head_valid then
    result.head := slice.store[q].head;
    result.head_sop := slice.store[q].head_sop;
    result.head_eop := slice.store[q].head_eop;
  end;
  if slice.store[q].next_valid then
    result.next := slice.store[q].next;
  end;
  return result;
end;

function buffer_holds(b: bank_t; c: cell_t): boolean;
begin
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < slice.buffer[b].count then
      if slice.buffer[b].entry[i].cell = c then
        return true;
      end;
    end;
  end;
  return false;
end;

function buffered_word(b: bank_t; c: cell_t): link_word_t;
var word: link_word_t;
begin
  undefine word;
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < slice.buffer[b].count then
      if slice.buffer[b].entry[i].cell = c then
        word := slice.buffer[b].entry[i].word;
      end;
    end;
  end;
  return word;
end;

function pending_writes(b: bank_t): 0..2;
var count: 0..2;
begin
  count := 0;
  if slice.commit.valid & slice.commit.linked then
    if bank_of(slice.commit.item.cell) = b then
      count := count + 1;
    end;
    if slice.commit.rewrite then
      if bank_of(slice.commit.old_tail.tail) = b then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function post_to(q: queue_t): boolean;
begin
  return slice.commit.valid & slice.commit.post != NoPost & slice.commit.item.queue = q;
end;

-- Three edges pass between a sweep read and the lock of its walk, so a
-- queue is read again only once its visit has left the pipeline. The
-- design keeps 16 cycles between two reads of one queue.
function visit_in_flight(q: queue_t): boolean;
begin
  return slice.visit_read.valid & slice.visit_read.queue = q
    | slice.visit_overlay.valid & slice.visit_overlay.queue = q
    | slice.visit_compare.valid & slice.visit_compare.queue = q;
end;

function walk_in_flight(): boolean;
begin
  return slice.walk_read.valid | slice.walk_word.valid;
end;

function walk_threshold(b: bank_t): 1..WALK_THRESHOLD;
begin
  return (b = 0 ? WALK_THRESHOLD : LOW_THRESHOLD);
end;

-- A context asks for a link read whenever it holds no read. While it holds
-- a word with a successor it asks for the successor's word.
function walk_requests(): boolean;
begin
  if !slice.walk.active | slice.walk_read.valid then
    return false;
  end;
  if !slice.walk_word.valid then
    return true;
  end;
  return slice.walk_word.word.successor != slice.walk_word.cell;
end;

function walk_request_cell(): cell_t;
begin
  return (slice.walk_word.valid ? slice.walk_word.word.successor : slice.walk.cell);
end;

-- The walk leaves a queue of one cell alone while the enqueue holds a
-- descriptor of that queue at its commit stage, whether it commits or not.
function walk_yields(): boolean;
begin
  return slice.walk_word.valid & occupancy(slice.walk.queue) = 1
    & slice.tail_read.valid & slice.tail_read.item.queue = slice.walk.queue;
end;

function locked_by_walk(q: queue_t): boolean;
begin
  return slice.walk.active & slice.walk.queue = q
    | slice.waiting.valid & slice.waiting.queue = q;
end;

procedure clear_visit(var visit: visit_t);
begin
  undefine visit;
  visit.valid := false;
end;

procedure clear_slot(var slot: cell_slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_store_head(var entry: store_entry_t);
begin
  entry.head_valid := false;
  undefine entry.head;
  undefine entry.head_sop;
  undefine entry.head_eop;
end;

procedure clear_store_next(var entry: store_entry_t);
begin
  entry.next_valid := false;
  undefine entry.next;
end;

procedure pop_reference(var list: reference_t);
begin
  for i := 0 to CELL_COUNT - 1 do
    if i + 1 < list.count then
      list.entry[i] := list.entry[i + 1];
    end;
  end;
  undefine list.entry[list.count - 1];
  list.count := list.count - 1;
end;

-- Put a write into a bank's buffer. A newer entry of the same address takes
-- the word in place, but the oldest entry of the edge is never replaced and
-- the write then takes an entry of its own.
procedure buffer_write(var buffer: write_buffer_t; keep_oldest: boolean;
                       c: cell_t; word: link_word_t);
var found: boolean;
begin
  found := false;
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < buffer.count & !(keep_oldest & i = 0) then
      if buffer.entry[i].cell = c then
        buffer.entry[i].word := word;
        found := true;
      end;
    end;
  end;
  if !found then
    cover "one address is held twice in a buffer"
      keep_oldest & buffer.count > 0 & buffer.entry[0].cell = c;
    if buffer.count = BUFFER_DEPTH then
      error "write buffer overflow";
    end;
    buffer.entry[buffer.count].cell := c;
    buffer.entry[buffer.count].word := word;
    buffer.count := buffer.count + 1;
  end;
end;

procedure release_bit(var bitmap: bitmap_t; c: cell_t);
begin
  if bitmap[c] then
    error "cell freed twice";
  end;
  bitmap[c] := true;
end;

-- Ownership

function holders(c: cell_t): 0..16;
var count: 0..16;
begin
  count := 0;
  if slice.bitmap[c] then count := count + 1; end;
  if slice.free_out.valid & slice.free_out.cell = c then count := count + 1; end;
  if slice.pool[c] then count := count + 1; end;
  if slice.enq_input.valid & slice.enq_input.item.cell = c then count := count + 1; end;
  for i := 0 to ENQ_CREDITS - 1 do
    if i < slice.fifo.count then
      if slice.fifo.entry[i].cell = c then count := count + 1; end;
    end;
  end;
  if slice.tail_read.valid & slice.tail_read.item.cell = c then count := count + 1; end;
  if slice.commit.valid & !slice.commit.linked & slice.commit.item.cell = c then
    count := count + 1;
  end;
  for q: queue_t do
    for i := 0 to CELL_COUNT - 1 do
      if i < slice.reference[q].count then
        if slice.reference[q].entry[i].cell = c then count := count + 1; end;
      end;
    end;
  end;
  if slice.head_read.valid & slice.head_read.code = Delivered & slice.head_read.expected.cell = c then
    count := count + 1;
  end;
  if slice.delay.valid & slice.delay.cell = c then count := count + 1; end;
  if slice.walk_effect.valid & slice.walk_effect.frees & slice.walk_effect.cell = c then
    count := count + 1;
  end;
  return count;
end;

function state_consistent(): boolean;
begin
  return (forall c: cell_t do holders(c) = 1 end)
    & (forall q: queue_t do
         slice.flags[q].locked = locked_by_walk(q)
         & (slice.flags[q].discard -> occupancy(q) = 0)
       end);
end;

function at_rest(): boolean;
begin
  return !slice.enq_input.valid & slice.fifo.count = 0 & !slice.tail_read.valid
    & !slice.commit.valid
    & !slice.request.valid & !slice.head_read.valid & !slice.head_write.valid
    & !slice.walk.active & !walk_in_flight() & !slice.walk_effect.valid
    & !slice.waiting.valid
    & !slice.delay.valid
    & (forall b: bank_t do slice.buffer[b].count = 0 end);
end;

function bank_has_free(b: bank_t): boolean;
begin
  return exists cell: cell_t do bank_of(cell) = b & slice.bitmap[cell] end;
end;

-- The scheduler requests only a queue that holds cells, and keeps the
-- three-cycle spacing of one queue.
function scheduler_may_request(q: queue_t): boolean;
begin
  if slice.request.valid & slice.request.queue = q then return false; end;
  if slice.head_read.valid & slice.head_read.queue = q then return false; end;
  return occupancy(q) > 0;
end;

-- The inputs of a cycle are the enqueue (0 none, else queue and EOP), the
-- dequeue (0 none, else queue + 1), a request for one of the queues that
-- the model leaves out, which takes the head-table read slot from the
-- sweep, the result of the age compare and what the walk does with a word
-- it holds. Packets have one or two cells. Ages are not modelled, so any
-- SOP head may be expired. The sweep's result is drawn on edge S + 1 rather
-- than S + 2, and also for an untrusted word, so that a walk start on it is
-- caught. The walk may decide, decide with an expired SOP head in the head
-- phase, or hold its word as if another context had taken its port. While
-- it yields to a pending enqueue it does none of these.

function walk_reads_again(): boolean;
var link: link_word_t;
begin
  link := slice.walk_word.word;
  if isundefined(link.successor) then
    return false;
  end;
  return link.successor = slice.walk_word.cell & occupancy(slice.walk.queue) > 1;
end;

function inputs_allowed(enq_choice: 0..2*QUEUE_COUNT; deq_choice: 0..QUEUE_COUNT;
                        expired: boolean; walk_input: walk_input_t): boolean;
var word: head_word_t;
begin
  if walk_input != WalkDecides then
    if !slice.walk_word.valid | walk_reads_again() | walk_yields() then return false; end;
  end;
  if walk_input = WalkExpired then
    if slice.walk.phase != HeadPhase then return false; end;
    if !isundefined(slice.walk_word.word.sop) then
      if !slice.walk_word.word.sop then return false; end;
    end;
  end;
  if walk_input = WalkHolds then
    if slice.walk_held = HOLD_LIMIT then return false; end;
  end;
  if enq_choice > 0 then
    if slice.enq_credits = 0 | pool_size() = 0 then return false; end;
    if slice.packet_open[(enq_choice - 1) / 2] & (enq_choice - 1) % 2 = 0 then return false; end;
  end;
  if deq_choice > 0 then
    if !scheduler_may_request(deq_choice - 1) then return false; end;
  end;
  if expired then
    if !slice.visit_read.valid then return false; end;
    word := overlay(slice.visit_read.queue, slice.head_table[slice.visit_read.queue]);
    if !isundefined(word.head_sop) then
      if !word.head_sop then return false; end;
    end;
  end;
  return true;
end;

procedure clock(enq_choice: 0..2*QUEUE_COUNT; deq_choice: 0..QUEUE_COUNT;
                slot_taken: boolean; expired: boolean; walk_input: walk_input_t);
var next: slice_t;
var q: queue_t;
var wq: queue_t;
var c: cell_t;
var b: bank_t;
var code: code_t;
var word: head_word_t;
var link: link_word_t;
var tail: tail_word_t;
var item: descriptor_t;
var enq_item: descriptor_t;
var own: link_word_t;
var deq_delivers: boolean;
var deq_read: boolean;
var deq_read_bank: bank_t;
var walk_moves: boolean;
var walk_bank: array [bank_t] of boolean;
var drained: array [bank_t] of boolean;
var enq_commit: boolean;
var enq_linked: boolean;
var enq_post: post_t;
var enq_rewrite: boolean;
var stall: boolean;
var room: boolean;
var walk_commits: boolean;
var walk_again: boolean;
var walk_frees: boolean;
var walk_reports: boolean;
var sweep_reads: boolean;
var scan_from: 0..QUEUE_COUNT;
var found: boolean;
var head_writes: 0..2;
var progress: boolean;
var popped: array [0..1] of cell_slot_t;
begin
  next := slice;
  progress := false;
  deq_delivers := false;
  deq_read := false;
  enq_commit := false;
  enq_linked := false;
  walk_commits := false;
  for i := 0 to 1 do
    clear_slot(popped[i]);
  end;

  ---- Dequeue, edge 2: choose the response code

  undefine next.head_read;
  next.head_read.valid := false;
  if slice.request.valid then
    q := slice.request.queue;
    if (slice.head_read.valid & slice.head_read.queue = q)
       | (slice.head_write.valid & slice.head_write.queue = q) then
      code := Retry;
    elsif slice.flags[q].locked then
      code := Retry;
    elsif occupancy(q) = 0 then
      code := Empty;
    else
      code := Delivered;
    end;
    next.head_read.valid := true;
    next.head_read.queue := q;
    next.head_read.code := code;
    if code = Delivered then
      next.head_read.word := slice.head_table[q];
      deq_delivers := true;
      next.head_read.last := occupancy(q) = 1;
      next.head_read.expected := slice.reference[q].entry[0];
      pop_reference(next.reference[q]);
      popped[0].valid := true;
      popped[0].cell := slice.reference[q].entry[0].cell;
    end;
  end;

  ---- Enqueue, edge R + 1: commit

  if slice.tail_read.valid then
    enq_item := slice.tail_read.item;
    q := enq_item.queue;

    -- take the tail from the newest bypass entry of the queue
    tail := slice.tail_read.word;
    for i := 1 to 0 by -1 do
      if slice.bypass[i].valid & slice.bypass[i].queue = q then
        tail := slice.bypass[i].word;
      end;
    end;

    enq_rewrite := false;
    enq_post := NoPost;
    if slice.flags[q].discard then
      enq_linked := false;
    else
      enq_linked := true;
      if occupancy(q) = 0 | occupancy(q) = 1 & deq_delivers & slice.request.queue = q then
        enq_post := FirstCell;
      elsif occupancy(q) = 1 | occupancy(q) = 2 & deq_delivers & slice.request.queue = q then
        enq_post := SecondCell;
        enq_rewrite := true;
      else
        enq_rewrite := true;
      end;
    end;

    -- count the old tail's bank as unknown
    room := true;
    if enq_linked then
      for bank: bank_t do
        if slice.buffer[bank].count + pending_writes(bank) + 1
           + (bank = bank_of(enq_item.cell) ? 1 : 0) > BUFFER_DEPTH then
          room := false;
        end;
      end;
    end;
    stall := !room;
    enq_commit := !stall;
  end;

  -- The table holds a tail two edges after its commit, so the model drops
  -- older bypass entries. The design keeps them, and uses them only when
  -- they equal the table.
  for i := 0 to 1 do
    if next.bypass[i].valid then
      if next.bypass[i].age = 1 then
        undefine next.bypass[i];
        next.bypass[i].valid := false;
      else
        next.bypass[i].age := 1;
      end;
    end;
  end;

  undefine next.commit;
  next.commit.valid := false;
  if enq_commit then
    progress := true;
    next.commit.valid := true;
    next.commit.item := enq_item;
    next.commit.linked := enq_linked;
    next.commit.post := enq_post;
    next.commit.rewrite := enq_rewrite;
    if enq_rewrite then
      if isundefined(tail.tail) then
        error "enqueue linked after an untrusted tail word";
      end;
      if tail.tail != slice.reference[q].entry[occupancy(q) - 1].cell
         | tail.tail_sop != slice.reference[q].entry[occupancy(q) - 1].sop
         | tail.tail_eop != slice.reference[q].entry[occupancy(q) - 1].eop then
        error "enqueue linked after a stale tail";
      end;
      next.commit.old_tail := tail;
    end;
    if enq_linked then
      next.bypass[1] := next.bypass[0];
      next.bypass[0].valid := true;
      next.bypass[0].age := 0;
      next.bypass[0].queue := q;
      next.bypass[0].word.tail := enq_item.cell;
      next.bypass[0].word.tail_sop := enq_item.sop;
      next.bypass[0].word.tail_eop := enq_item.eop;
    elsif enq_item.eop then
      next.flags[q].discard := false;
    end;
  end;

  ---- Drop walk: decide on the word

  undefine next.walk_effect;
  next.walk_effect.valid := false;
  undefine next.walk_word;
  next.walk_word.valid := false;
  if slice.walk_read.valid & slice.walk_read.keep then
    next.walk_word := slice.walk_read;
    undefine next.walk_word.keep;
  end;
  next.walk_held := 0;
  walk_moves := false;
  if slice.walk_word.valid then
    wq := slice.walk.queue;
    c := slice.walk_word.cell;
    link := slice.walk_word.word;
    if isundefined(link.successor) then
      error "drop walk read an unwritten link word";
    end;

    -- A null successor with more than one cell sends the walk to read the
    -- cell again, which it asks for in the next cycle.
    walk_again := link.successor = c & occupancy(wq) > 1;

    -- wait for a pending enqueue of a one-cell queue
    if walk_yields() then
      cover "walk yields to a descriptor that commits" enq_commit & enq_linked;
      next.walk_word := slice.walk_word;
      next.walk_held := slice.walk_held;

    -- keep the word for a later cycle
    elsif !walk_again & walk_input = WalkHolds then
      cover "walk keeps its word" true;
      next.walk_word := slice.walk_word;
      next.walk_held := slice.walk_held + 1;

    -- free the cell, or post the new head and unlock
    elsif !walk_again then
      cover "walk decides on a queue of two or more cells as the enqueue commits to it"
        enq_commit & enq_item.queue = wq & occupancy(wq) >= 2;
      cover "enqueue commits to another queue as the walk decides"
        enq_commit & enq_item.queue != wq;
      walk_commits := true;
      walk_frees := slice.walk.phase = CellsPhase | walk_input = WalkExpired;
      if slice.reference[wq].entry[0].cell != c
         | slice.reference[wq].entry[0].sop != link.sop
         | slice.reference[wq].entry[0].eop != link.eop then
        if walk_frees then
          error "drop walk freed a cell that is not the head";
        else
          error "drop walk posted a wrong head";
        end;
      end;

      if walk_frees then
        -- report the drop at EOP or when the queue empties
        if link.sop = slice.walk.unreported then
          error "drop walk freed a cell outside one dropped packet";
        end;
        walk_reports := link.eop | occupancy(wq) = 1;
        cover "walk frees an expired head in the head phase and goes on"
          slice.walk.phase = HeadPhase & occupancy(wq) > 1;
        cover "walk frees an expired head that is its queue's last cell, without EOP"
          slice.walk.phase = HeadPhase & occupancy(wq) = 1 & !link.eop;
        cover "walk empties its queue in the middle of a packet"
          occupancy(wq) = 1 & !link.eop;
        pop_reference(next.reference[wq]);
        popped[1].valid := true;
        popped[1].cell := c;
        next.walk_effect.valid := true;
        next.walk_effect.queue := wq;
        next.walk_effect.frees := true;
        next.walk_effect.cell := c;
        next.walk_effect.post := false;
        next.walk_effect.clears := false;
        if occupancy(wq) = 1 then
          if !walk_reports then
            error "drop walk ended before it reported its packet";
          end;
          next.walk_effect.clears := true;
          next.flags[wq].locked := false;
          next.flags[wq].discard := !link.eop;
          undefine next.walk;
          next.walk.active := false;
        else
          if link.successor != slice.reference[wq].entry[1].cell then
            error "drop walk went on to a wrong successor";
          end;
          walk_moves := true;
          next.walk.cell := link.successor;
          next.walk.unreported := !walk_reports;
          if link.eop then
            next.walk.phase := HeadPhase;
          else
            next.walk.phase := CellsPhase;
          end;
        end;
      else
        if slice.walk.unreported then
          error "drop walk ended before it reported its packet";
        end;
        next.walk_effect.valid := true;
        next.walk_effect.queue := wq;
        next.walk_effect.frees := false;
        next.walk_effect.post := true;
        next.walk_effect.clears := false;
        cover "walk posts as the enqueue commits to its queue"
          enq_commit & enq_item.queue = wq;
        next.walk_effect.word.head := c;
        next.walk_effect.word.head_sop := link.sop;
        next.walk_effect.word.head_eop := link.eop;
        next.walk_effect.next_valid := occupancy(wq) >= 2;
        if occupancy(wq) >= 2 then
          if link.successor != slice.reference[wq].entry[1].cell then
            error "drop walk posted a wrong next head";
          end;
          next.walk_effect.word.next := link.successor;
        end;
        next.flags[wq].locked := false;
        undefine next.walk;
        next.walk.active := false;
      end;
    end;
  end;
  if walk_commits then
    progress := true;
  end;

  ---- Dequeue, edge 3: overlay, send the head, read the next head's word

  undefine next.head_write;
  next.head_write.valid := false;
  clear_slot(next.delay);
  if slice.head_read.valid then
    q := slice.head_read.queue;
    next.head_write.valid := true;
    next.head_write.queue := q;
    next.head_write.delivered := slice.head_read.code = Delivered;
    if slice.head_read.code = Delivered then
      progress := true;
      word := overlay(q, slice.head_read.word);
      if isundefined(word.head) | isundefined(word.head_sop) | isundefined(word.head_eop) then
        error "dequeue sent a head from an untrusted word";
      end;
      if word.head != slice.head_read.expected.cell then
        error "dequeue delivered a cell out of order";
      end;
      if word.head_sop != slice.head_read.expected.sop | word.head_eop != slice.head_read.expected.eop then
        error "dequeue delivered wrong SOP or EOP";
      end;
      next.delay.valid := true;
      next.delay.cell := word.head;

      next.head_write.last := slice.head_read.last;
      next.head_write.used_head := slice.store[q].head_valid;
      next.head_write.used_next := slice.store[q].next_valid;
      next.head_write.posted_head := post_to(q) & slice.commit.post = FirstCell;
      next.head_write.posted_next := post_to(q);
      if !slice.head_read.last then
        if isundefined(word.next) then
          error "dequeue followed an untrusted next pointer";
        end;
        if word.next != slice.reference[q].entry[0].cell then
          error "dequeue followed a wrong next pointer";
        end;
        deq_read := true;
        deq_read_bank := bank_of(word.next);
        next.head_write.next := word.next;
        if buffer_holds(deq_read_bank, word.next) then
          next.head_write.link := buffered_word(deq_read_bank, word.next);
        else
          next.head_write.link := slice.link[word.next];
        end;
      end;
    end;
  end;

  ---- Drop walk: read request and grant

  -- A walk read whose address waits in the buffer leaves the slot to the
  -- drain. Otherwise it goes ahead below the threshold, and above it once
  -- the drain has had its run of free slots.
  undefine next.walk_read;
  next.walk_read.valid := false;
  for bank: bank_t do
    walk_bank[bank] := false;
  end;
  if walk_requests() then
    c := walk_request_cell();
    b := bank_of(c);
    cover "walk read waits for its address to leave the buffer"
      !(deq_read & deq_read_bank = b) & buffer_holds(b, c);
    if !(deq_read & deq_read_bank = b) & !buffer_holds(b, c) then
      if slice.buffer[b].count < walk_threshold(b) | slice.walk_refused = WALK_PATIENCE - 1 then
        cover "walk read granted ahead of a buffered write" slice.buffer[b].count > 0;
        cover "owed walk read granted past the threshold"
          slice.buffer[b].count >= walk_threshold(b);
        cover "walk keeps the successor's word that it read ahead"
          slice.walk_word.valid & walk_moves;
        cover "walk drops the successor's word that it read ahead"
          slice.walk_word.valid & !walk_moves;
        walk_bank[b] := true;
        next.walk_read.valid := true;
        next.walk_read.cell := c;
        next.walk_read.word := slice.link[c];
        next.walk_read.keep := !slice.walk_word.valid | walk_moves;
        next.walk_refused := 0;
      else
        cover "walk read waits for the buffer count" true;
        next.walk_refused := slice.walk_refused + 1;
      end;
    end;
  end;

  ---- Link banks: dequeue read, walk read, then the oldest buffered write

  for bank: bank_t do
    drained[bank] := false;
    if !(deq_read & deq_read_bank = bank) & !walk_bank[bank] & slice.buffer[bank].count > 0 then
      drained[bank] := true;
      progress := true;
      next.link[slice.buffer[bank].entry[0].cell] := slice.buffer[bank].entry[0].word;
      for i := 0 to BUFFER_DEPTH - 1 do
        if i + 1 < slice.buffer[bank].count then
          next.buffer[bank].entry[i] := slice.buffer[bank].entry[i + 1];
        end;
      end;
      undefine next.buffer[bank].entry[slice.buffer[bank].count - 1];
      next.buffer[bank].count := slice.buffer[bank].count - 1;
    end;
  end;

  ---- Enqueue, edge R + 2: link writes, tail table

  if slice.commit.valid & slice.commit.linked then
    item := slice.commit.item;
    own.successor := item.cell;
    own.sop := item.sop;
    own.eop := item.eop;
    b := bank_of(item.cell);
    buffer_write(next.buffer[b], !drained[b], item.cell, own);
    if slice.commit.rewrite then
      link.successor := item.cell;
      link.sop := slice.commit.old_tail.tail_sop;
      link.eop := slice.commit.old_tail.tail_eop;
      b := bank_of(slice.commit.old_tail.tail);
      buffer_write(next.buffer[b], !drained[b], slice.commit.old_tail.tail, link);
    end;
    next.tail_table[item.queue].tail := item.cell;
    next.tail_table[item.queue].tail_sop := item.sop;
    next.tail_table[item.queue].tail_eop := item.eop;
  end;

  ---- Head table writes: dequeue edge 4 and the sweep drain

  head_writes := 0;
  if slice.head_write.valid & slice.head_write.delivered & !slice.head_write.last then
    q := slice.head_write.queue;
    link := slice.head_write.link;
    if isundefined(link.successor) then
      error "dequeue used an unwritten link word";
    end;
    if link.sop != slice.reference[q].entry[0].sop | link.eop != slice.reference[q].entry[0].eop then
      error "dequeue wrote a stale head";
    end;
    head_writes := head_writes + 1;
    next.head_table[q].head := slice.head_write.next;
    next.head_table[q].head_sop := link.sop;
    next.head_table[q].head_eop := link.eop;
    next.head_table[q].next := link.successor;
  end;
  if slice.visit_overlay.valid & slice.visit_overlay.drain then
    head_writes := head_writes + 1;
    next.head_table[slice.visit_overlay.queue] := slice.visit_overlay.word;
  end;
  if head_writes > 1 then
    error "two head-table writes on one edge";
  end;

  ---- Head update store: clears, then the posts of the edge

  -- keep only the field groups that a post of edge 3 wrote
  if slice.head_write.valid & slice.head_write.delivered then
    q := slice.head_write.queue;
    if slice.head_write.used_head & !slice.head_write.posted_head then
      clear_store_head(next.store[q]);
    end;
    if slice.head_write.used_next & !slice.head_write.posted_next then
      clear_store_next(next.store[q]);
    end;
  end;
  if slice.visit_compare.valid & slice.visit_compare.drain & !slice.visit_compare.posted then
    clear_store_head(next.store[slice.visit_compare.queue]);
    clear_store_next(next.store[slice.visit_compare.queue]);
  end;
  if slice.walk_effect.valid & slice.walk_effect.clears then
    clear_store_head(next.store[slice.walk_effect.queue]);
    clear_store_next(next.store[slice.walk_effect.queue]);
  end;

  -- post on the enqueue port and the walk port
  if slice.commit.valid & slice.commit.post != NoPost
     & slice.walk_effect.valid & slice.walk_effect.post
     & slice.commit.item.queue = slice.walk_effect.queue then
    error "two store posts to one queue on one edge";
  end;
  cover "both store ports post on one edge"
    slice.commit.valid & slice.commit.post != NoPost
    & slice.walk_effect.valid & slice.walk_effect.post;
  if slice.commit.valid & slice.commit.post != NoPost then
    item := slice.commit.item;
    if slice.commit.post = FirstCell then
      next.store[item.queue].head_valid := true;
      next.store[item.queue].head := item.cell;
      next.store[item.queue].head_sop := item.sop;
      next.store[item.queue].head_eop := item.eop;
      clear_store_next(next.store[item.queue]);
    else
      next.store[item.queue].next_valid := true;
      next.store[item.queue].next := item.cell;
    end;
  end;
  if slice.walk_effect.valid & slice.walk_effect.post then
    q := slice.walk_effect.queue;
    next.store[q].head_valid := true;
    next.store[q].head := slice.walk_effect.word.head;
    next.store[q].head_sop := slice.walk_effect.word.head_sop;
    next.store[q].head_eop := slice.walk_effect.word.head_eop;
    if slice.walk_effect.next_valid then
      next.store[q].next_valid := true;
      next.store[q].next := slice.walk_effect.word.next;
    else
      clear_store_next(next.store[q]);
    end;
  end;

  ---- Age sweep: read slot, overlay, compare, walk start

  -- hand the waiting start to the context once it is free
  if slice.waiting.valid & !slice.walk.active then
    cover "waiting start takes the context" true;
    q := slice.waiting.queue;
    if !slice.flags[q].locked | occupancy(q) = 0
       | slice.reference[q].entry[0].cell != slice.waiting.cell then
      error "waiting walk start lost its head";
    end;
    next.walk.active := true;
    next.walk.queue := q;
    next.walk.cell := slice.waiting.cell;
    next.walk.phase := HeadPhase;
    next.walk.unreported := false;
    undefine next.waiting;
    next.waiting.valid := false;
  end;

  -- walk start and drain clear, edge S + 3
  if slice.visit_compare.valid then
    q := slice.visit_compare.queue;
    word := slice.visit_compare.word;
    if slice.visit_compare.expired & !slice.visit_compare.cancel_walk
       & !(slice.request.valid & slice.request.queue = q)
       & (!slice.waiting.valid | !slice.walk.active) then
      if isundefined(word.head_sop) | isundefined(word.head) then
        error "sweep judged an untrusted head word";
      end;
      if word.head_sop then
        if occupancy(q) = 0 then
          error "drop walk started on an empty queue";
        end;
        if slice.reference[q].entry[0].cell != word.head
           | !slice.reference[q].entry[0].sop then
          error "drop walk started on a stale head";
        end;
        if slice.flags[q].locked then
          error "drop walk started on a locked queue";
        end;
        next.flags[q].locked := true;

        -- start in the head phase, or wait for the busy context
        if !slice.waiting.valid & !slice.walk.active then
          next.walk.active := true;
          next.walk.queue := q;
          next.walk.cell := word.head;
          next.walk.phase := HeadPhase;
          next.walk.unreported := false;
        else
          cover "start waits while the context is busy" true;
          next.waiting.valid := true;
          next.waiting.queue := q;
          next.waiting.cell := word.head;
        end;
      end;
    end;
  end;

  -- age compare and drain write, edge S + 2
  next.visit_compare := slice.visit_overlay;
  if slice.visit_overlay.valid then
    q := slice.visit_overlay.queue;
    next.visit_compare.posted := slice.visit_overlay.posted | post_to(q);
    if slice.request.valid & slice.request.queue = q then
      next.visit_compare.cancel_walk := true;
    end;
  end;

  -- overlay, edge S + 1
  clear_visit(next.visit_overlay);
  if slice.visit_read.valid then
    q := slice.visit_read.queue;
    next.visit_overlay.valid := true;
    next.visit_overlay.queue := q;
    next.visit_overlay.word := overlay(q, slice.head_table[q]);
    next.visit_overlay.drain := slice.store[q].head_valid | slice.store[q].next_valid;
    next.visit_overlay.cancel_walk := slice.request.valid & slice.request.queue = q;
    next.visit_overlay.posted := post_to(q);
    next.visit_overlay.expired := expired;

    -- a visit that neither drains nor drops has no effect
    if !next.visit_overlay.drain & !expired then
      clear_visit(next.visit_overlay);
    end;
  end;

  -- read slot and scan, edge S
  clear_visit(next.visit_read);
  sweep_reads := slice.candidate.valid & !slice.request.valid & !slot_taken;
  scan_from := slice.scan_pointer;
  if sweep_reads then
    q := slice.candidate.queue;
    scan_from := q + 1;

    -- drop a candidate that was emptied or locked while it waited for a slot
    if occupancy(q) > 0 & !slice.flags[q].locked then
      if !((slice.head_read.valid & slice.head_read.queue = q)
           | (slice.head_write.valid & slice.head_write.queue = q)) then
        next.visit_read.valid := true;
        next.visit_read.queue := q;
      end;
    end;
  end;
  if !slice.candidate.valid | sweep_reads then
    undefine next.candidate;
    next.candidate.valid := false;
    found := false;
    for queue: queue_t do
      if !found & queue >= scan_from & occupancy(queue) > 0 & !slice.flags[queue].locked
         & !visit_in_flight(queue) & !(sweep_reads & queue = slice.candidate.queue) then
        found := true;
        next.candidate.valid := true;
        next.candidate.queue := queue;
      end;
    end;
    if found then
      next.scan_pointer := next.candidate.queue;
    else
      next.scan_pointer := 0;
    end;
  end;

  ---- Free list

  -- return cells
  if slice.delay.valid then
    progress := true;
    release_bit(next.bitmap, slice.delay.cell);
  end;
  if slice.walk_effect.valid & slice.walk_effect.frees then
    release_bit(next.bitmap, slice.walk_effect.cell);
  end;
  cover "walk frees and the enqueue refuses a cell on one edge"
    slice.walk_effect.valid & slice.walk_effect.frees
    & slice.commit.valid & !slice.commit.linked;
  if slice.commit.valid & !slice.commit.linked then
    release_bit(next.bitmap, slice.commit.item.cell);
  end;

  -- allocate the lowest free cell of the next bank in turn after the latest
  -- allocation, passing over banks without a free cell
  clear_slot(next.free_out);
  if slice.free_credits > 0 then
    found := false;
    for step := 1 to BANK_COUNT do
      if !found & bank_has_free((slice.last_bank + step) % BANK_COUNT) then
        found := true;
        b := (slice.last_bank + step) % BANK_COUNT;
      end;
    end;
    if found then
      found := false;
      for cell: cell_t do
        if !found & bank_of(cell) = b & slice.bitmap[cell] then
          found := true;
          next.free_out.valid := true;
          next.free_out.cell := cell;
          next.bitmap[cell] := false;
          next.last_bank := b;
          next.free_credits := slice.free_credits - 1;
        end;
      end;
      progress := true;
    end;
  end;

  ---- Ingress and the enqueue input stages

  -- take the free pointer of the last edge
  if slice.free_out.valid then
    if pool_size() = FREE_DEPTH then
      error "free pointer beyond the depth";
    end;
    next.pool[slice.free_out.cell] := true;
  end;

  -- move the FIFO head or the input register up to the tail-table read
  if slice.tail_read.valid & !enq_commit then
    next.tail_read.word := slice.tail_table[slice.tail_read.item.queue];
    if slice.enq_input.valid then
      if next.fifo.count = ENQ_CREDITS then
        error "enqueue FIFO overflow";
      end;
      next.fifo.entry[next.fifo.count] := slice.enq_input.item;
      next.fifo.count := next.fifo.count + 1;
    end;
  else
    undefine next.tail_read;
    next.tail_read.valid := false;
    if slice.fifo.count > 0 then
      next.tail_read.valid := true;
      next.tail_read.item := slice.fifo.entry[0];
      for i := 0 to ENQ_CREDITS - 1 do
        if i + 1 < slice.fifo.count then
          next.fifo.entry[i] := slice.fifo.entry[i + 1];
        end;
      end;
      undefine next.fifo.entry[slice.fifo.count - 1];
      next.fifo.count := slice.fifo.count - 1;
      if slice.enq_input.valid then
        next.fifo.entry[next.fifo.count] := slice.enq_input.item;
        next.fifo.count := next.fifo.count + 1;
      end;
    elsif slice.enq_input.valid then
      next.tail_read.valid := true;
      next.tail_read.item := slice.enq_input.item;
    end;
    if next.tail_read.valid then
      next.tail_read.word := slice.tail_table[next.tail_read.item.queue];
    end;
  end;

  -- send this cycle's enqueue with the lowest pointer that ingress holds
  undefine next.enq_input;
  next.enq_input.valid := false;
  if enq_commit then
    next.enq_credits := next.enq_credits + 1;
  end;
  if enq_choice > 0 then
    q := (enq_choice - 1) / 2;
    found := false;
    for cell: cell_t do
      if !found & slice.pool[cell] then
        found := true;
        c := cell;
      end;
    end;
    next.pool[c] := false;
    next.enq_input.valid := true;
    next.enq_input.item.queue := q;
    next.enq_input.item.cell := c;
    next.enq_input.item.sop := !slice.packet_open[q];
    next.enq_input.item.eop := (enq_choice - 1) % 2 = 1;
    next.packet_open[q] := !next.enq_input.item.eop;
    next.enq_credits := next.enq_credits - 1;
    next.free_credits := next.free_credits + 1;
  end;

  -- dequeue request register, edge 1
  undefine next.request;
  next.request.valid := deq_choice > 0;
  if deq_choice > 0 then
    next.request.queue := deq_choice - 1;
  end;

  ---- Reference lists and untrusted words

  if enq_commit & enq_linked then
    q := enq_item.queue;
    next.reference[q].entry[next.reference[q].count] := enq_item;
    next.reference[q].count := next.reference[q].count + 1;
  end;

  -- forget the link word of a cell that left its queue
  for i := 0 to 1 do
    if popped[i].valid then
      undefine next.link[popped[i].cell];
      for bank: bank_t do
        for j := 0 to BUFFER_DEPTH - 1 do
          if j < next.buffer[bank].count then
            if next.buffer[bank].entry[j].cell = popped[i].cell then
              undefine next.buffer[bank].entry[j].word;
            end;
          end;
        end;
      end;
    end;
  end;
  for bank: bank_t do
    for j := 0 to BUFFER_DEPTH - 1 do
      if j < next.buffer[bank].count then
        found := false;
        for queue: queue_t do
          for k := 0 to CELL_COUNT - 1 do
            if k < next.reference[queue].count then
              if next.reference[queue].entry[k].cell = next.buffer[bank].entry[j].cell then
                found := true;
              end;
            end;
          end;
        end;
        if !found then
          undefine next.buffer[bank].entry[j].word;
        end;
      end;
    end;
  end;

  -- a table word is trusted only while its queue is occupied
  for queue: queue_t do
    if next.reference[queue].count = 0 then
      undefine next.head_table[queue];
      undefine next.tail_table[queue];
    end;
  end;

  slice := next;

  ---- Progress while the inputs are idle

  if enq_choice > 0 | deq_choice > 0 | progress | at_rest() then
    idle_cycles := 0;
  elsif idle_cycles + 1 = PROGRESS_LIMIT then
    error "slice makes no progress while its inputs are idle";
  else
    idle_cycles := idle_cycles + 1;
  end;
end;

procedure reset_slice();
begin
  undefine slice;

  for b: bank_t do
    slice.buffer[b].count := 0;
  end;
  for q: queue_t do
    slice.flags[q].locked := false;
    slice.flags[q].discard := false;
    clear_store_head(slice.store[q]);
    clear_store_next(slice.store[q]);
    slice.reference[q].count := 0;
    slice.packet_open[q] := false;
  end;

  slice.request.valid := false;
  slice.head_read.valid := false;
  slice.head_write.valid := false;

  slice.enq_input.valid := false;
  slice.fifo.count := 0;
  slice.tail_read.valid := false;
  slice.commit.valid := false;
  undefine slice.bypass;
  slice.bypass[0].valid := false;
  slice.bypass[1].valid := false;

  slice.scan_pointer := 0;
  slice.candidate.valid := false;
  clear_visit(slice.visit_read);
  clear_visit(slice.visit_overlay);
  clear_visit(slice.visit_compare);

  slice.walk.active := false;
  slice.walk_read.valid := false;
  slice.walk_word.valid := false;
  slice.walk_held := 0;
  undefine slice.waiting;
  slice.waiting.valid := false;
  slice.walk_refused := 0;
  slice.walk_effect.valid := false;

  for c: cell_t do
    slice.bitmap[c] := true;
  end;
  slice.last_bank := BANK_COUNT - 1;
  clear_slot(slice.free_out);
  clear_slot(slice.delay);
  slice.free_credits := FREE_DEPTH;

  for c: cell_t do
    slice.pool[c] := false;
  end;
  slice.enq_credits := ENQ_CREDITS;

  idle_cycles := 0;
end;

-- Warm-up enqueues, in the encoding of the enqueue input
function warmup_enqueue(warmup: 0..WARMUPS-1; n: 0..4): 0..2*QUEUE_COUNT;
begin
  switch warmup
  case 1:
    switch n
    case 0: return 1;
    case 1: return 2;
    case 2: return 4;
    else return 0;
    end;
  case 2, 3, 4:
    switch n
    case 0: return 2;
    case 1: return 1;
    case 2: return 2;
    case 3: return 3;
    else return 0;
    end;
  else
    return 0;
  end;
end;

-- Queue whose first visit after the enqueues finds an expired head
function warmup_drop(warmup: 0..WARMUPS-1): 0..QUEUE_COUNT;
begin
  switch warmup
  case 3: return 1;
  case 4: return 2;
  else return 0;
  end;
end;

-- Start from the end of the table clear, or from a slice that holds
-- packets: warm-up 1 leaves a two-cell packet in queue 0 and a one-cell
-- packet in queue 1 at rest, and warm-up 2 a one-cell and a two-cell packet
-- in queue 0 and an open packet in queue 1. Warm-ups 3 and 4 go on from
-- warm-up 2 until a drop walk of queue 0 or queue 1 has started.
ruleset warmup: 0..WARMUPS-1 do
startstate "warm-up"
var n: 0..4;
var enq_choice: 0..2*QUEUE_COUNT;
var expired: boolean;
var done: boolean;
begin
  reset_slice();
  if warmup > 0 then
    n := 0;
    done := false;
    for cycle := 1 to WARMUP_CYCLES do
      if !done then
        enq_choice := warmup_enqueue(warmup, n);
        if enq_choice > 0 & !inputs_allowed(enq_choice, 0, false, WalkDecides) then
          enq_choice := 0;
        end;
        if enq_choice > 0 then
          n := n + 1;
        end;
        expired := false;
        if warmup_drop(warmup) > 0 & warmup_enqueue(warmup, n) = 0 & slice.visit_read.valid then
          expired := slice.visit_read.queue = warmup_drop(warmup) - 1
            & inputs_allowed(0, 0, true, WalkDecides);
        end;
        clock(enq_choice, 0, false, expired, WalkDecides);
        if !state_consistent() then
          error "warm-up left an inconsistent state";
        end;
        if warmup_drop(warmup) > 0 then
          done := slice.walk.active;
        else
          done := warmup_enqueue(warmup, n) = 0 & at_rest();
        end;
      end;
    end;
    if !done then
      error "warm-up did not reach its state";
    end;
    idle_cycles := 0;
  end;
end;
end;

ruleset enq_choice: 0..2*QUEUE_COUNT; deq_choice: 0..QUEUE_COUNT;
        slot_taken: boolean; expired: boolean; walk_input: walk_input_t do
rule "clock edge"
  (!slot_taken | slice.candidate.valid & !slice.request.valid)
  & inputs_allowed(enq_choice, deq_choice, expired, walk_input)
==>
begin
  clock(enq_choice, deq_choice, slot_taken, expired, walk_input);
end;
end;

-- Ownership and state

invariant "every cell has exactly one holder"
  forall c: cell_t do
    holders(c) = 1
  end;

invariant "the lock is held by the walk or the waiting start"
  forall q: queue_t do
    slice.flags[q].locked = locked_by_walk(q)
  end;

invariant "a queue in discard state is empty"
  forall q: queue_t do
    slice.flags[q].discard -> occupancy(q) = 0
  end;
