-- Thunersee-QM lane messages

const
  QUEUE_COUNT: 2;
  CELL_COUNT: 3;
  ENQ_CREDITS: 2;
  DEQ_CREDITS: 1;
  FREE_DEPTH: 2;
  RESPONSE_DEPTH: 1;
  OUTSTANDING_MAX: DEQ_CREDITS + RESPONSE_DEPTH;

type
  queue_t: scalarset(QUEUE_COUNT);
  cell_t: scalarset(CELL_COUNT);

  code_t: enum { Delivered, Empty, Broken, Retry };
  slice_phase_t: enum { SliceRunning, SliceInReset, SliceClearing };
  ingress_phase_t: enum { IngressHeld, IngressAwaitingCredit, IngressActive };

  enq_count_t: 0..ENQ_CREDITS;
  deq_count_t: 0..DEQ_CREDITS;
  free_count_t: 0..FREE_DEPTH;
  cell_count_t: 0..CELL_COUNT;

  descriptor_t: record
    queue: queue_t;
    cell: cell_t;
    sop: boolean;
    eop: boolean;
  end;

  descriptor_fifo_t: record
    entry: array [0..ENQ_CREDITS-1] of descriptor_t;
    count: enq_count_t;
  end;

  -- A request is confirmed when every enqueue of its queue was linked
  -- before it left and none has been sent since.
  request_t: record
    queue: queue_t;
    confirmed: boolean;
  end;

  request_fifo_t: record
    entry: array [0..DEQ_CREDITS-1] of request_t;
    count: deq_count_t;
  end;

  response_t: record
    queue: queue_t;
    confirmed: boolean;
    code: code_t;
    cell: cell_t;
    sop: boolean;
    eop: boolean;
  end;

  response_fifo_t: record
    entry: array [0..RESPONSE_DEPTH-1] of response_t;
    count: 0..RESPONSE_DEPTH;
  end;

  linked_cell_t: record
    cell: cell_t;
    sop: boolean;
    eop: boolean;
  end;

  cell_list_t: record
    entry: array [0..CELL_COUNT-1] of linked_cell_t;
    count: cell_count_t;
  end;

  queue_state_t: record
    cells: cell_list_t;
    broken: boolean;
    discard: boolean;
  end;

  walk_t: record
    active: boolean;
    queue: queue_t;
  end;

var
  -- reset and the end of traffic
  pin_reset: boolean;
  top_reset: boolean;
  traffic_stopped: boolean;

  -- wires with their top stations, the enqueue wire with the slice FIFO
  enq_wire: descriptor_fifo_t;
  enq_credit_wire: enq_count_t;
  deq_wire: request_fifo_t;
  deq_credit_wire: deq_count_t;
  free_wire: array [cell_t] of boolean;
  free_credit_wire: free_count_t;
  ptr_wire: response_fifo_t;

  -- slice
  slice_phase: slice_phase_t;
  queues: array [queue_t] of queue_state_t;
  walk: walk_t;
  free_cell: array [cell_t] of boolean;
  cooling: array [cell_t] of boolean;
  slice_free_credits: free_count_t;

  -- ingress
  ingress_phase: ingress_phase_t;
  ingress_enq_credits: enq_count_t;
  ingress_pool: array [cell_t] of boolean;
  ingress_open: array [queue_t] of boolean;

  -- scheduler and egress
  scheduler_deq_credits: deq_count_t;
  scheduler_outstanding: 0..OUTSTANDING_MAX;
  scheduler_eligible: array [queue_t] of boolean;
  egress_open: array [queue_t] of boolean;
  egress_reading: array [cell_t] of boolean;

-- FIFO helpers

procedure push_descriptor(var fifo: descriptor_fifo_t; item: descriptor_t);
begin
  assert fifo.count < ENQ_CREDITS "descriptor FIFO overflow";
  fifo.entry[fifo.count] := item;
  fifo.count := fifo.count + 1;
end;

procedure pop_descriptor(var fifo: descriptor_fifo_t);
begin
  for i := 0 to ENQ_CREDITS - 1 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  undefine fifo.entry[fifo.count - 1];
  fifo.count := fifo.count - 1;
end;

procedure push_request(var fifo: request_fifo_t; item: request_t);
begin
  assert fifo.count < DEQ_CREDITS "request FIFO overflow";
  fifo.entry[fifo.count] := item;
  fifo.count := fifo.count + 1;
end;

procedure pop_request(var fifo: request_fifo_t);
begin
  for i := 0 to DEQ_CREDITS - 1 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  undefine fifo.entry[fifo.count - 1];
  fifo.count := fifo.count - 1;
end;

procedure push_response(var fifo: response_fifo_t; item: response_t);
begin
  assert fifo.count < RESPONSE_DEPTH "response FIFO overflow";
  fifo.entry[fifo.count] := item;
  fifo.count := fifo.count + 1;
end;

procedure pop_response(var fifo: response_fifo_t);
begin
  for i := 0 to RESPONSE_DEPTH - 1 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  undefine fifo.entry[fifo.count - 1];
  fifo.count := fifo.count - 1;
end;

procedure pop_head(var list: cell_list_t);
begin
  for i := 0 to CELL_COUNT - 1 do
    if i + 1 < list.count then
      list.entry[i] := list.entry[i + 1];
    end;
  end;
  undefine list.entry[list.count - 1];
  list.count := list.count - 1;
end;

procedure end_walk();
begin
  walk.active := false;
  undefine walk.queue;
end;

-- Bookkeeping

function unlinked_enqueues(q: queue_t): enq_count_t;
var count: enq_count_t;
begin
  count := 0;
  for i := 0 to ENQ_CREDITS - 1 do
    if i < enq_wire.count then
      if enq_wire.entry[i].queue = q then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function pool_size(): cell_count_t;
var count: cell_count_t;
begin
  count := 0;
  for c: cell_t do
    if ingress_pool[c] then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_wire_size(): cell_count_t;
var count: cell_count_t;
begin
  count := 0;
  for c: cell_t do
    if free_wire[c] then
      count := count + 1;
    end;
  end;
  return count;
end;

function on_ptr_wire(c: cell_t): boolean;
begin
  for i := 0 to RESPONSE_DEPTH - 1 do
    if i < ptr_wire.count then
      if ptr_wire.entry[i].code = Delivered & ptr_wire.entry[i].cell = c then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Count every holder of a cell except the slice free list and buffer read.
function holders(c: cell_t): 0..8;
var count: 0..8;
begin
  count := 0;
  for i := 0 to ENQ_CREDITS - 1 do
    if i < enq_wire.count then
      if enq_wire.entry[i].cell = c then
        count := count + 1;
      end;
    end;
  end;
  for q: queue_t do
    for i := 0 to CELL_COUNT - 1 do
      if i < queues[q].cells.count then
        if queues[q].cells.entry[i].cell = c then
          count := count + 1;
        end;
      end;
    end;
  end;
  if free_wire[c] then count := count + 1; end;
  if ingress_pool[c] then count := count + 1; end;
  if on_ptr_wire(c) then count := count + 1; end;
  return count;
end;

function steady(): boolean;
begin
  return !pin_reset & !top_reset & slice_phase = SliceRunning & ingress_phase = IngressActive;
end;

-- The slice runs on, unseen, for a few cycles after the top enters reset.
-- Its outputs die in the top stations then, so the model holds it still.
function slice_active(): boolean;
begin
  return slice_phase = SliceRunning & !top_reset;
end;

-- Reset helpers

procedure reset_senders();
begin
  ingress_phase := IngressHeld;
  ingress_enq_credits := 0;
  for c: cell_t do
    ingress_pool[c] := false;
  end;
  for q: queue_t do
    ingress_open[q] := false;
    scheduler_eligible[q] := false;
    egress_open[q] := false;
  end;
  scheduler_deq_credits := 0;
  scheduler_outstanding := 0;
end;

procedure flush_wires();
begin
  undefine enq_wire.entry;
  enq_wire.count := 0;
  enq_credit_wire := 0;
  undefine deq_wire.entry;
  deq_wire.count := 0;
  deq_credit_wire := 0;
  for c: cell_t do
    free_wire[c] := false;
  end;
  free_credit_wire := 0;
  undefine ptr_wire.entry;
  ptr_wire.count := 0;
end;

procedure reset_slice();
begin
  for q: queue_t do
    undefine queues[q].cells.entry;
    queues[q].cells.count := 0;
    queues[q].broken := false;
    queues[q].discard := false;
  end;
  end_walk();
  for c: cell_t do
    free_cell[c] := true;
    cooling[c] := false;
  end;
  slice_free_credits := 0;
end;

startstate "power on"
begin
  pin_reset := false;
  top_reset := false;
  traffic_stopped := false;
  flush_wires();
  reset_senders();
  reset_slice();
  for c: cell_t do
    egress_reading[c] := false;
  end;
  slice_phase := SliceClearing;
  ingress_phase := IngressAwaitingCredit;
end;

-- Ingress

ruleset q: queue_t; c: cell_t; eop: boolean do
  rule "ingress sends an enqueue"
    !traffic_stopped & ingress_phase = IngressActive & ingress_enq_credits > 0 & ingress_pool[c]
  ==>
  var item: descriptor_t;
  begin
    item.queue := q;
    item.cell := c;
    item.sop := !ingress_open[q];
    item.eop := eop;
    push_descriptor(enq_wire, item);
    ingress_pool[c] := false;
    ingress_enq_credits := ingress_enq_credits - 1;
    ingress_open[q] := !eop;
    scheduler_eligible[q] := true;

    -- an empty answer to a request already on its way no longer counts
    for i := 0 to DEQ_CREDITS - 1 do
      if i < deq_wire.count then
        if deq_wire.entry[i].queue = q then
          deq_wire.entry[i].confirmed := false;
        end;
      end;
    end;
    for i := 0 to RESPONSE_DEPTH - 1 do
      if i < ptr_wire.count then
        if ptr_wire.entry[i].queue = q then
          ptr_wire.entry[i].confirmed := false;
        end;
      end;
    end;

    -- return the pointer's credit as it is taken into use
    if free_credit_wire = FREE_DEPTH then
      error "free credit sent beyond the depth";
    end;
    free_credit_wire := free_credit_wire + 1;
  end;
end;

rule "ingress takes an enqueue credit"
  enq_credit_wire > 0
==>
begin
  enq_credit_wire := enq_credit_wire - 1;
  switch ingress_phase
  case IngressHeld:
  case IngressAwaitingCredit:
    ingress_enq_credits := 1;
    if free_credit_wire != 0 then
      error "free credit in flight before the grant";
    end;
    free_credit_wire := FREE_DEPTH;
    ingress_phase := IngressActive;
  case IngressActive:
    if ingress_enq_credits = ENQ_CREDITS then
      error "enqueue credit beyond the depth";
    end;
    ingress_enq_credits := ingress_enq_credits + 1;
  end;
end;

ruleset c: cell_t do
  rule "ingress takes a free pointer"
    free_wire[c]
  ==>
  begin
    free_wire[c] := false;
    switch ingress_phase
    case IngressHeld:
    case IngressAwaitingCredit:
      error "free pointer before the free credits were granted";
    case IngressActive:
      if pool_size() = FREE_DEPTH then
        error "free pointer beyond the depth";
      end;
      if egress_reading[c] then
        error "free pointer for a cell that buffer read still reads";
      end;
      ingress_pool[c] := true;
    end;
  end;
end;

-- Scheduler

ruleset q: queue_t do
  rule "scheduler sends a dequeue"
    !pin_reset & scheduler_deq_credits > 0 & scheduler_eligible[q]
  ==>
  var item: request_t;
  begin
    item.queue := q;
    item.confirmed := unlinked_enqueues(q) = 0;
    push_request(deq_wire, item);
    scheduler_deq_credits := scheduler_deq_credits - 1;
    scheduler_outstanding := scheduler_outstanding + 1;
  end;
end;

rule "scheduler takes a dequeue credit"
  deq_credit_wire > 0
==>
begin
  deq_credit_wire := deq_credit_wire - 1;
  if !pin_reset then
    if scheduler_deq_credits = DEQ_CREDITS then
      error "dequeue credit beyond the depth";
    end;
    scheduler_deq_credits := scheduler_deq_credits + 1;
  end;
end;

-- Egress

rule "egress takes a response"
  ptr_wire.count > 0
==>
var response: response_t;
begin
  response := ptr_wire.entry[0];
  pop_response(ptr_wire);
  if scheduler_outstanding = 0 then
    error "response without a request";
  end;
  scheduler_outstanding := scheduler_outstanding - 1;

  switch response.code
  case Delivered:
    if response.sop & egress_open[response.queue] then
      error "SOP inside an open packet";
    end;
    if !response.sop & !egress_open[response.queue] then
      error "cell outside a packet";
    end;
    egress_open[response.queue] := !response.eop;
    if egress_reading[response.cell] then
      error "cell delivered twice";
    end;
    egress_reading[response.cell] := true;
  case Empty:
    -- proves nothing about an enqueue that was still unlinked
    if response.confirmed then
      scheduler_eligible[response.queue] := false;
    end;
  case Broken:
    scheduler_eligible[response.queue] := false;
  case Retry:
  end;
end;

-- A delivered cell is held back for REUSE_DISTANCE cycles, which covers the
-- time that buffer read needs, so the model frees it as buffer read lets go.
ruleset c: cell_t do
  rule "buffer read releases a cell"
    egress_reading[c]
  ==>
  begin
    egress_reading[c] := false;
    if slice_phase = SliceRunning & cooling[c] then
      cooling[c] := false;
      free_cell[c] := true;
    end;
  end;
end;

-- Slice

rule "slice links an enqueue"
  enq_wire.count > 0 & slice_active()
==>
var item: descriptor_t;
var place: linked_cell_t;
begin
  item := enq_wire.entry[0];
  pop_descriptor(enq_wire);
  enq_credit_wire := enq_credit_wire + 1;

  if queues[item.queue].broken then
    free_cell[item.cell] := true;
  elsif queues[item.queue].discard then
    free_cell[item.cell] := true;
    if item.eop then
      queues[item.queue].discard := false;
    end;
  else
    place.cell := item.cell;
    place.sop := item.sop;
    place.eop := item.eop;
    queues[item.queue].cells.entry[queues[item.queue].cells.count] := place;
    queues[item.queue].cells.count := queues[item.queue].cells.count + 1;
  end;
end;

rule "slice takes a dequeue"
  deq_wire.count > 0 & ptr_wire.count < RESPONSE_DEPTH
==>
var q: queue_t;
var response: response_t;
begin
  if !slice_active() then
    error "dequeue sent to a slice in reset or clear";
  end;
  q := deq_wire.entry[0].queue;
  response.queue := q;
  response.confirmed := deq_wire.entry[0].confirmed;
  pop_request(deq_wire);
  deq_credit_wire := deq_credit_wire + 1;

  if queues[q].broken then
    response.code := Broken;
  elsif walk.active & walk.queue = q then
    response.code := Retry;
  elsif queues[q].cells.count = 0 then
    response.code := Empty;
  else
    response.code := Delivered;
    response.cell := queues[q].cells.entry[0].cell;
    response.sop := queues[q].cells.entry[0].sop;
    response.eop := queues[q].cells.entry[0].eop;
    cooling[response.cell] := true;
    pop_head(queues[q].cells);
  end;
  push_response(ptr_wire, response);
end;

rule "slice takes a free credit"
  free_credit_wire > 0
==>
begin
  free_credit_wire := free_credit_wire - 1;
  if slice_phase = SliceInReset then
    error "free credit lost in a slice in reset";
  end;
  if slice_free_credits = FREE_DEPTH then
    error "free credit beyond the depth";
  end;
  slice_free_credits := slice_free_credits + 1;
end;

ruleset c: cell_t do
  rule "slice sends a free pointer"
    slice_active() & slice_free_credits > 0 & free_cell[c]
  ==>
  begin
    free_cell[c] := false;
    slice_free_credits := slice_free_credits - 1;
    free_wire[c] := true;
  end;
end;

ruleset q: queue_t do
  rule "sweep starts a drop walk"
    slice_active() & !walk.active & !queues[q].broken
    & queues[q].cells.count > 0 & queues[q].cells.entry[0].sop
  ==>
  begin
    walk.active := true;
    walk.queue := q;
  end;
end;

rule "drop walk frees a cell"
  slice_active() & walk.active
==>
var q: queue_t;
var head: linked_cell_t;
begin
  q := walk.queue;
  head := queues[q].cells.entry[0];
  pop_head(queues[q].cells);
  free_cell[head.cell] := true;

  if head.eop then
    end_walk();
  elsif queues[q].cells.count = 0 then
    queues[q].discard := true;
    end_walk();
  end;
end;

-- Allow one broken queue at a time to keep the state count down.
ruleset q: queue_t do
  rule "link word fails parity"
    slice_active() & queues[q].cells.count > 0
    & !exists other: queue_t do queues[other].broken end
  ==>
  begin
    queues[q].broken := true;
    if walk.active & walk.queue = q then
      end_walk();
    end;
  end;
end;

-- Core reset

rule "core_rst_n asserts"
  !traffic_stopped & !pin_reset & !top_reset
==>
begin
  pin_reset := true;
  top_reset := true;
  reset_senders();
  flush_wires();
end;

rule "slice sees the reset"
  top_reset & slice_phase != SliceInReset
==>
begin
  slice_phase := SliceInReset;
  reset_slice();
end;

rule "core_rst_n releases"
  pin_reset
==>
begin
  pin_reset := false;
  ingress_phase := IngressAwaitingCredit;
end;

-- The top holds its synchronized reset until the slice is in reset, which is
-- the stretch to the reset pipeline depth plus two cycles.
rule "top leaves reset"
  top_reset & !pin_reset & slice_phase = SliceInReset
==>
begin
  top_reset := false;
end;

rule "slice leaves reset"
  !top_reset & slice_phase = SliceInReset
==>
begin
  slice_phase := SliceClearing;
end;

-- The 128-cycle table clear outlasts REUSE_DISTANCE, so buffer read has
-- released every cell delivered before the reset.
rule "table clear ends"
  slice_phase = SliceClearing & !top_reset & !exists c: cell_t do egress_reading[c] end
==>
begin
  slice_phase := SliceRunning;
  enq_credit_wire := ENQ_CREDITS;
  deq_credit_wire := DEQ_CREDITS;
end;

-- End of traffic
--
-- After traffic stops, ingress sends nothing and no reset asserts. Every
-- path must then come to rest, so a state with no rule left that is not at
-- rest is reported as a deadlock.

function at_rest(): boolean;
begin
  return traffic_stopped & steady()
    & enq_wire.count = 0 & enq_credit_wire = 0
    & deq_wire.count = 0 & deq_credit_wire = 0 & ptr_wire.count = 0
    & free_credit_wire = 0 & free_wire_size() = 0
    & !walk.active
    & ingress_enq_credits = ENQ_CREDITS & scheduler_deq_credits = DEQ_CREDITS
    & scheduler_outstanding = 0
    & (forall q: queue_t do queues[q].cells.count = 0 | queues[q].broken end)
    & (forall c: cell_t do !egress_reading[c] & !cooling[c] end)
    & (slice_free_credits = 0 | !exists c: cell_t do free_cell[c] end);
end;

rule "traffic stops"
  !traffic_stopped
==>
begin
  traffic_stopped := true;
end;

rule "lane at rest"
  at_rest()
==>
begin
end;

-- Ownership

invariant "a cell has at most one holder"
  forall c: cell_t do
    holders(c) + (free_cell[c] ? 1 : 0) <= 1
  end;

invariant "buffer read owns its cells"
  forall c: cell_t do
    egress_reading[c] -> holders(c) = 0 & (free_cell[c] -> slice_phase != SliceRunning)
  end;

invariant "every cell has a holder in steady state"
  steady() ->
  forall c: cell_t do
    holders(c) + (free_cell[c] ? 1 : 0) + (egress_reading[c] ? 1 : 0) = 1
  end;

invariant "a delivered cell is held back from reuse"
  slice_active() ->
  forall c: cell_t do
    (egress_reading[c] | on_ptr_wire(c)) -> cooling[c] & !free_cell[c]
  end;

invariant "ingress holds no more pointers than its depth"
  pool_size() + free_wire_size() <= FREE_DEPTH;

-- Credits

invariant "enqueue credits are conserved"
  steady() -> ingress_enq_credits + enq_wire.count + enq_credit_wire = ENQ_CREDITS;

invariant "dequeue credits are conserved"
  steady() -> scheduler_deq_credits + deq_wire.count + deq_credit_wire = DEQ_CREDITS;

invariant "free credits are conserved"
  steady() -> slice_free_credits + free_credit_wire + free_wire_size() + pool_size() = FREE_DEPTH;

invariant "no credit is counted twice"
  ingress_enq_credits + enq_wire.count + enq_credit_wire <= ENQ_CREDITS
  & scheduler_deq_credits + deq_wire.count + deq_credit_wire <= DEQ_CREDITS
  & slice_free_credits + free_credit_wire + free_wire_size() + pool_size() <= FREE_DEPTH;
