-- SIZES
const
  TARGETS: 2;                     -- fill ports
  XBAR_DEPTH: 2;                  -- crossbar input buffer per requester
  FIFO_DEPTH: 3;                  -- load FIFO of the requesting tile
  ARRAY_DEPTH: 2;                 -- array receive buffer, and its initial credits
  STORE_DEPTH: 2;                 -- store FIFO
  FILL_LATENCY: 3;                -- stations from grant to response select
  NET_BEATS: 2;                   -- network response buffer
  LINK_FALLS: 2;                  -- ready falls in one run

-- Broken variants, each expected to fail one property:
--   1 select delayed one cycle less than the fill latency
--   2 drain accepted while a beat is still outstanding
--   3 initial link credits also free FIFO slots
--   4 credits on the wire survive a ready fall
--   5 store credits for every entry at link up
--   6 sent words kept when the link falls
--   7 array keeps its receive buffer when its ready falls
--   8 crossbar credit returned at the grant and again at the response
--   9 network port reads the odd word of a drain first
  VARIANT: 0;

type
  -- requester 0 is a tile's gather port, requester 1 the network port
  requester_t: 0..1;
  grant_t: 0..2;                  -- 2 grants nothing
  target_t: 0..TARGETS-1;
  slot_t: 0..FIFO_DEPTH-1;
  slot_state_t: enum { FREE, RESERVED, FULL, SENT };

  -- The crossbar part checks the gather and network traffic with an ideal
  -- consumer behind the load FIFO. The link part checks the array link and
  -- the store port, with gathers answered in order as the crossbar part shows.
  part_t: enum { CROSSBAR, LINK };

  slot_r: record
    state: slot_state_t;
  end;

  entry_r: record
    target: target_t;
    write: boolean;
    tag: slot_t;                  -- ghost, the slot of a gather or the half of a drain
  end;

var
  part: part_t;

  -- TILE
  slot: array [slot_t] of slot_state_t;
  head: slot_t;                   -- oldest held slot
  sent: slot_t;                   -- oldest unsent slot
  tail: slot_t;                   -- next slot to reserve
  held: 0..FIFO_DEPTH;
  unsent: 0..FIFO_DEPTH;
  order: array [0..FIFO_DEPTH-1] of slot_t;   -- slots of outstanding gathers
  outstanding: 0..FIFO_DEPTH;
  gather_credits: 0..XBAR_DEPTH;

  -- NETWORK PORT
  net_credits: 0..XBAR_DEPTH;
  net_left: 0..2;                 -- words of the accepted beat still to issue
  net_write: boolean;
  net_target: target_t;
  net_beat: array [0..NET_BEATS-1] of 0..2;   -- words received of each beat
  net_beats: 0..NET_BEATS;
  net_unplaced: 0..1;             -- variant 2 only

  -- CROSSBAR
  buffer: array [requester_t] of array [0..XBAR_DEPTH-1] of entry_r;
  buffered: array [requester_t] of 0..XBAR_DEPTH;
  returning: array [requester_t] of 0..XBAR_DEPTH;
  station: array [target_t] of array [1..FILL_LATENCY] of slot_t;
  station_full: array [target_t] of array [1..FILL_LATENCY] of boolean;
  select: array [target_t] of array [1..FILL_LATENCY] of requester_t;
  select_full: array [target_t] of array [1..FILL_LATENCY] of boolean;

  -- ARRAY LINK
  ready: boolean;                 -- arr_array_ready; arr_tile_ready stays high
  falls: 0..LINK_FALLS;
  link_credits: 0..ARRAY_DEPTH;
  initial_left: 0..ARRAY_DEPTH;   -- tile side, credits still taken as initial
  credit_wire: 0..ARRAY_DEPTH;    -- credits between the array and the issue logic
  receive: array [0..ARRAY_DEPTH-1] of slot_t;
  received: 0..ARRAY_DEPTH;
  initial_to_send: 0..ARRAY_DEPTH;
  pops_to_credit: 0..ARRAY_DEPTH;
  expect: slot_t;                 -- ghost, slot of the next word the array may pop

  -- STORE PORT
  store_held: 0..STORE_DEPTH;
  store_owed: 0..STORE_DEPTH;
  store_credit_wire: 0..STORE_DEPTH;
  store_word_wire: 0..STORE_DEPTH;
  array_store_credits: 0..STORE_DEPTH;

-- HELPERS
function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % FIFO_DEPTH;
end;

procedure append(r: requester_t; e: entry_r);
begin
  if buffered[r] = XBAR_DEPTH then
    error "crossbar input buffer overflow";
  end;
  buffer[r][buffered[r]] := e;
  buffered[r] := buffered[r] + 1;
end;

procedure return_credit(r: requester_t);
begin
  if returning[r] = XBAR_DEPTH then
    error "crossbar credit overflow";
  end;
  returning[r] := returning[r] + 1;
end;

procedure free_head();
begin
  slot[head] := FREE;
  head := next_slot(head);
  held := held - 1;
end;

-- GATHER RESPONSE
-- The tile keeps no tag on the spine: a response belongs to the oldest
-- outstanding gather, whose slot heads the order queue.
procedure gather_response(tag: slot_t);
var s: slot_t;
begin
  if outstanding = 0 then
    error "gather response with no request outstanding";
  end;
  s := order[0];
  if slot[s] != RESERVED then
    error "gather response into a slot that is not reserved";
  end;
  if s != tag then
    error "gather response carries another request's word";
  end;
  slot[s] := FULL;
  for i := 0 to FIFO_DEPTH - 2 do
    if i + 1 < outstanding then
      order[i] := order[i + 1];
    end;
  end;
  undefine order[outstanding - 1];
  outstanding := outstanding - 1;
  if VARIANT = 8 & part = CROSSBAR then
    return_credit(0);
  end;
end;

-- DRAIN RESPONSE
procedure drain_response(half: slot_t);
var placed: boolean;
begin
  placed := false;
  for b: 0..NET_BEATS-1 do
    if !placed & b < net_beats then
      if net_beat[b] < 2 then
        if net_beat[b] != half then
          error "drain response out of order";
        end;
        net_beat[b] := net_beat[b] + 1;
        placed := true;
      end;
    end;
  end;
  if !placed then
    error "drain response with no room in the response buffer";
  end;
end;

-- CROSSBAR CYCLE
-- Each target grants one buffer head, or none when no head asks for it.
-- Every station advances in the same step, so a select line stays aligned
-- with its data only when its delay equals the fill latency.
procedure crossbar_cycle(g0: grant_t; g1: grant_t);
var grant: array [target_t] of grant_t;
var depth: 1..FILL_LATENCY;
var r: requester_t;
var e: entry_r;
begin
  grant[0] := g0;
  grant[1] := g1;
  depth := (VARIANT = 1) ? FILL_LATENCY - 1 : FILL_LATENCY;

  -- responses out
  for t: target_t do
    if station_full[t][FILL_LATENCY] then
      if !select_full[t][depth] then
        error "fill response with no requester selected";
      end;
      if select[t][depth] = 0 then
        gather_response(station[t][FILL_LATENCY]);
      else
        drain_response(station[t][FILL_LATENCY]);
      end;
    elsif select_full[t][depth] then
      error "requester selected for a response that never came";
    end;
  end;

  -- stations advance
  for t: target_t do
    for d := FILL_LATENCY to 2 by -1 do
      station_full[t][d] := station_full[t][d - 1];
      if station_full[t][d] then
        station[t][d] := station[t][d - 1];
      else
        undefine station[t][d];
      end;
      select_full[t][d] := select_full[t][d - 1];
      if select_full[t][d] then
        select[t][d] := select[t][d - 1];
      else
        undefine select[t][d];
      end;
    end;
    station_full[t][1] := false;
    undefine station[t][1];
    select_full[t][1] := false;
    undefine select[t][1];
  end;

  -- grants
  for t: target_t do
    if grant[t] != 2 then
      r := grant[t];
      e := buffer[r][0];
      for i := 0 to XBAR_DEPTH - 2 do
        if i + 1 < buffered[r] then
          buffer[r][i] := buffer[r][i + 1];
        end;
      end;
      undefine buffer[r][buffered[r] - 1];
      buffered[r] := buffered[r] - 1;
      return_credit(r);
      if !e.write then
        station_full[t][1] := true;
        station[t][1] := e.tag;
        select_full[t][1] := true;
        select[t][1] := r;
      end;
    end;
  end;
end;

function grant_ok(t: target_t; g: grant_t): boolean;
begin
  if g != 2 then
    return buffered[g] > 0 & buffer[g][0].target = t;
  end;
  return !exists r: requester_t do buffered[r] > 0 & buffer[r][0].target = t end;
end;

function crossbar_busy(): boolean;
begin
  return exists r: requester_t do buffered[r] > 0 end
       | exists t: target_t do exists d: 1..FILL_LATENCY do station_full[t][d] end end;
end;

-- NETWORK PORT
-- A drain is accepted only when the response buffer has room for it beside
-- every beat still outstanding, because responses cannot be stalled.
function drain_room(): boolean;
begin
  if VARIANT = 2 then
    return net_beats < NET_BEATS
         | exists b: 0..NET_BEATS-1 do b < net_beats & net_beat[b] < 2 end;
  end;
  return net_beats < NET_BEATS;
end;

-- START
ruleset p: part_t do
  startstate
    part := p;
    for s: slot_t do
      slot[s] := FREE;
    end;
    head := 0;
    sent := 0;
    tail := 0;
    held := 0;
    unsent := 0;
    outstanding := 0;
    gather_credits := XBAR_DEPTH;
    net_credits := XBAR_DEPTH;
    net_left := 0;
    net_beats := 0;
    net_unplaced := 0;
    for r: requester_t do
      buffered[r] := 0;
      returning[r] := 0;
    end;
    for t: target_t do
      for d: 1..FILL_LATENCY do
        station_full[t][d] := false;
        select_full[t][d] := false;
      end;
    end;
    ready := false;
    falls := 0;
    link_credits := 0;
    initial_left := 0;
    credit_wire := 0;
    received := 0;
    initial_to_send := 0;
    pops_to_credit := 0;
    expect := 0;
    store_held := 0;
    store_owed := 0;
    store_credit_wire := 0;
    store_word_wire := 0;
    array_store_credits := 0;
  end;
end;

-- TILE ISSUE
-- A gather reserves its slot at issue and keeps the slot in the order queue.
ruleset target: target_t do
  rule "tile issues a gather"
    held < FIFO_DEPTH & (part = LINK | gather_credits > 0)
    & (part = CROSSBAR | target = 0)
  ==>
  var e: entry_r;
  begin
    if slot[tail] != FREE then
      error "slot reserved while it has an owner";
    end;
    slot[tail] := RESERVED;
    order[outstanding] := tail;
    outstanding := outstanding + 1;
    if part = CROSSBAR then
      e.target := target;
      e.write := false;
      e.tag := tail;
      gather_credits := gather_credits - 1;
      append(0, e);
    end;
    tail := next_slot(tail);
    held := held + 1;
    unsent := unsent + 1;
  end;
end;

rule "gather answered in order"
  part = LINK & outstanding > 0
==>
begin
  gather_response(order[0]);
end;

ruleset r: requester_t do
  rule "crossbar credit reaches its requester"
    returning[r] > 0
  ==>
  begin
    returning[r] := returning[r] - 1;
    if r = 0 then
      if gather_credits = XBAR_DEPTH then
        error "tile holds more gather credits than buffer entries";
      end;
      gather_credits := gather_credits + 1;
    else
      if net_credits = XBAR_DEPTH then
        error "network port holds more credits than buffer entries";
      end;
      net_credits := net_credits + 1;
    end;
  end;
end;

rule "ideal consumer takes a word"
  part = CROSSBAR & held > 0 & slot[head] = FULL
==>
begin
  if head != expect then
    error "word taken out of issue order";
  end;
  expect := next_slot(expect);
  free_head();
  sent := head;
  unsent := unsent - 1;
end;

-- CROSSBAR
ruleset g0: grant_t; g1: grant_t do
  rule "crossbar cycle"
    part = CROSSBAR & crossbar_busy() & grant_ok(0, g0) & grant_ok(1, g1)
  ==>
  begin
    crossbar_cycle(g0, g1);
  end;
end;

-- NETWORK REQUESTS
ruleset target: target_t; write: boolean do
  rule "network request accepted"
    part = CROSSBAR & net_left = 0 & net_unplaced = 0 & (write | drain_room())
  ==>
  begin
    net_left := 2;
    net_write := write;
    net_target := target;
    if !write then
      if net_beats < NET_BEATS then
        net_beat[net_beats] := 0;
        net_beats := net_beats + 1;
      else
        net_unplaced := 1;
      end;
    end;
  end;
end;

rule "network port issues a word"
  net_left > 0 & net_credits > 0
==>
var e: entry_r;
begin
  e.target := net_target;
  e.write := net_write;
  if !net_write then
    e.tag := (VARIANT = 9) ? net_left - 1 : 2 - net_left;
  end;
  net_credits := net_credits - 1;
  net_left := net_left - 1;
  if net_left = 0 then
    undefine net_write;
    undefine net_target;
  end;
  append(1, e);
end;

rule "network takes a drained beat"
  net_beats > 0 & net_beat[0] = 2
==>
begin
  for b: 0..NET_BEATS-1 do
    if b + 1 < net_beats then
      net_beat[b] := net_beat[b + 1];
    end;
  end;
  undefine net_beat[net_beats - 1];
  net_beats := net_beats - 1;
  if net_unplaced > 0 then
    net_beat[net_beats] := 0;
    net_beats := net_beats + 1;
    net_unplaced := 0;
  end;
end;

-- LOAD LINK
-- The ready pair is a level that both sides see in the same step. A credit
-- passes through the east-edge register (credit_wire) before the issue logic
-- acts on it.
rule "tile sends its oldest unsent word"
  part = LINK & ready & link_credits > 0 & unsent > 0 & slot[sent] = FULL
==>
begin
  slot[sent] := SENT;
  if received = ARRAY_DEPTH then
    error "array receive buffer overflow";
  end;
  receive[received] := sent;
  received := received + 1;
  sent := next_slot(sent);
  unsent := unsent - 1;
  link_credits := link_credits - 1;
end;

rule "array pops a word"
  received > 0
==>
begin
  if receive[0] != expect then
    error "array receives a word out of issue order";
  end;
  expect := next_slot(expect);
  for i := 0 to ARRAY_DEPTH - 2 do
    if i + 1 < received then
      receive[i] := receive[i + 1];
    end;
  end;
  undefine receive[received - 1];
  received := received - 1;
  if pops_to_credit = ARRAY_DEPTH then
    error "array owes more credits than its buffer holds";
  end;
  pops_to_credit := pops_to_credit + 1;
end;

ruleset initial: boolean do
  rule "array drives a link credit"
    ready & (initial ? initial_to_send > 0 : pops_to_credit > 0)
  ==>
  begin
    if initial then
      initial_to_send := initial_to_send - 1;
    else
      pops_to_credit := pops_to_credit - 1;
    end;
    if credit_wire = ARRAY_DEPTH then
      error "more link credits on the wire than buffer entries";
    end;
    credit_wire := credit_wire + 1;
  end;
end;

rule "issue logic takes a link credit"
  credit_wire > 0
==>
var initial: boolean;
begin
  credit_wire := credit_wire - 1;
  if link_credits = ARRAY_DEPTH then
    error "link credits exceed the array receive buffer";
  end;
  link_credits := link_credits + 1;
  initial := initial_left > 0;
  if initial then
    initial_left := initial_left - 1;
  end;
  if !initial | VARIANT = 3 then
    if held = unsent then
      error "pop credit with no word sent and unpopped";
    end;
    free_head();
  end;
end;

rule "array ready falls"
  ready & falls < LINK_FALLS
==>
begin
  ready := false;
  falls := falls + 1;

  -- array side
  if VARIANT != 7 then
    received := 0;
    undefine receive;
  end;
  initial_to_send := 0;
  pops_to_credit := 0;
  array_store_credits := 0;

  -- tile side
  link_credits := 0;
  initial_left := 0;
  if VARIANT != 4 then
    credit_wire := 0;
  end;
  if VARIANT != 6 then
    while held > unsent do
      if slot[head] != SENT then
        error "link fall frees a slot that was not sent";
      end;
      free_head();
    end;
  end;
  store_owed := 0;
  store_credit_wire := 0;
  store_word_wire := 0;
end;

rule "array ready rises"
  part = LINK & !ready
==>
begin
  ready := true;
  initial_to_send := ARRAY_DEPTH;
  initial_left := ARRAY_DEPTH;
  if received > 0 then
    expect := receive[0];
  else
    expect := sent;
  end;
  store_owed := (VARIANT = 5) ? STORE_DEPTH : STORE_DEPTH - store_held;
end;

-- STORE PORT
rule "tile drives a store credit"
  ready & store_owed > 0
==>
begin
  store_owed := store_owed - 1;
  store_credit_wire := store_credit_wire + 1;
end;

rule "store credit reaches the array"
  store_credit_wire > 0
==>
begin
  store_credit_wire := store_credit_wire - 1;
  if array_store_credits = STORE_DEPTH then
    error "array holds more store credits than the FIFO has entries";
  end;
  array_store_credits := array_store_credits + 1;
end;

rule "array sends a store word"
  ready & array_store_credits > 0
==>
begin
  array_store_credits := array_store_credits - 1;
  store_word_wire := store_word_wire + 1;
end;

rule "store word enters the FIFO"
  store_word_wire > 0
==>
begin
  store_word_wire := store_word_wire - 1;
  if store_held = STORE_DEPTH then
    error "store FIFO overflow";
  end;
  store_held := store_held + 1;
end;

rule "engine takes a store word"
  store_held > 0
==>
begin
  store_held := store_held - 1;
  if ready then
    store_owed := store_owed + 1;
  end;
end;

-- PROPERTIES
invariant "slots held match the pointers"
  forall s: slot_t do
    (slot[s] = FREE) = ((s + FIFO_DEPTH - head) % FIFO_DEPTH >= held)
  end;

invariant "crossbar credits conserved"
  forall r: requester_t do
    (r = 0 ? gather_credits : net_credits) + buffered[r] + returning[r] = XBAR_DEPTH
  end;

invariant "store credits within the free entries"
  store_held + store_word_wire + array_store_credits + store_credit_wire + store_owed <= STORE_DEPTH;

-- From every state the stream can still deliver a word to its consumer.
liveness "load stream keeps moving"
  part = CROSSBAR ? slot[head] = FULL : received > 0;
