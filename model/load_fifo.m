-- SIZES
const
  FIFO_DEPTH: 3;                  -- each load FIFO
  ARRAY_DEPTH: 2;                 -- array receive buffer, and its initial credits
  GATHER_CREDITS: 2;              -- crossbar input buffer of the tile
  STORE_DEPTH: 2;                 -- store FIFO
  VALUES: 6;                      -- word values, 2 * FIFO_DEPTH
  LINK_FALLS: 1;                  -- ready falls in one run

-- Broken variants, each expected to fail one property:
--   1 initial link credits also free FIFO slots
--   2 index take does not free the slot of a FIFO that feeds an engine
--   3 one FIFO write port: a gather response is lost when a local return lands
--   4 load port valid not gated by the registered link state
--   5 store credits for every entry at link up
--   6 store credit only for data words
--   7 load port sends the oldest full slot, passing reserved ones
--   8 gather response written into the newest outstanding slot
--   9 store credit not gated by the registered link state
  VARIANT: 0;

type
  engine_t: 0..1;                 -- load0, load1
  slot_t: 0..FIFO_DEPTH-1;
  value_t: 0..VALUES-1;
  slot_state_t: enum { FREE, RESERVED, FULL, SENT };

  -- load1 reads its indices from load0's FIFO, or from the store port
  source_t: enum { FROM_LOAD0, FROM_STORE_PORT };

  slot_r: record
    state: slot_state_t;
    value: value_t;               -- ghost, the word this slot was issued for
  end;

  fifo_r: record
    slot: array [slot_t] of slot_r;
    head: slot_t;                 -- oldest held slot
    sent: slot_t;                 -- oldest slot not yet sent or taken
    tail: slot_t;                 -- next slot to reserve
    held: 0..FIFO_DEPTH;
    unsent: 0..FIFO_DEPTH;
  end;

  request_r: record
    valid: boolean;
    remote: boolean;
    slot: slot_t;
    value: value_t;
  end;

  gather_r: record
    slot: slot_t;
    value: value_t;
  end;

  store_entry_r: record
    index: boolean;               -- arr_st_index
    value: value_t;               -- ghost, index words only
  end;

var
  source: source_t;
  fifo: array [engine_t] of fifo_r;
  next_value: value_t;            -- load0's next word, or the array's next index word

  -- PIPELINES
  address: array [engine_t] of request_r;
  sram: array [engine_t] of request_r;
  returned: array [engine_t] of request_r;
  order: array [0..FIFO_DEPTH-1] of gather_r;   -- outstanding gathers of load1
  outstanding: 0..FIFO_DEPTH;
  gather_credits: 0..GATHER_CREDITS;

  -- LOAD LINK OF PORT 1
  ready: boolean;                 -- arr_array_ready of the previous cycle, as registered
  falls: 0..LINK_FALLS;
  link_credits: 0..ARRAY_DEPTH;
  initial_left: 0..ARRAY_DEPTH;
  credit_reg: boolean;            -- east-edge credit register
  out_valid: boolean;             -- east-edge output register
  out_value: value_t;
  receive: array [0..ARRAY_DEPTH-1] of value_t;
  received: 0..ARRAY_DEPTH;
  array_initial: 0..ARRAY_DEPTH;
  array_owed: 0..ARRAY_DEPTH;
  expect: value_t;                -- undefined until the first pop after the link comes up

  -- STORE PORT
  store: array [0..STORE_DEPTH-1] of store_entry_r;
  store_held: 0..STORE_DEPTH;
  store_given: 0..STORE_DEPTH;    -- credits the array holds, as the tile counts them
  store_owed: 0..STORE_DEPTH;     -- credits still to hand out
  store_credit_out: boolean;
  array_store_credits: 0..STORE_DEPTH;

-- HELPERS
function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % FIFO_DEPTH;
end;

function next_value_of(v: value_t): value_t;
begin
  return (v + 1) % VALUES;
end;

procedure free_head(e: engine_t);
begin
  fifo[e].slot[fifo[e].head].state := FREE;
  undefine fifo[e].slot[fifo[e].head].value;
  fifo[e].head := next_slot(fifo[e].head);
  fifo[e].held := fifo[e].held - 1;
end;

procedure write_slot(e: engine_t; s: slot_t; v: value_t);
begin
  if fifo[e].slot[s].state != RESERVED then
    error "FIFO slot written while it is not reserved";
  end;
  if fifo[e].slot[s].value != v then
    error "FIFO slot written with another request's word";
  end;
  fifo[e].slot[s].state := FULL;
end;

procedure reserve(e: engine_t; remote: boolean; v: value_t);
var s: slot_t;
begin
  s := fifo[e].tail;
  if fifo[e].slot[s].state != FREE then
    error "slot reserved while it has an owner";
  end;
  fifo[e].slot[s].state := RESERVED;
  fifo[e].slot[s].value := v;
  fifo[e].tail := next_slot(s);
  fifo[e].held := fifo[e].held + 1;
  fifo[e].unsent := fifo[e].unsent + 1;
  address[e].valid := true;
  address[e].remote := remote;
  address[e].slot := s;
  address[e].value := v;
end;

procedure clear_request(var r: request_r);
begin
  r.valid := false;
  undefine r.remote;
  undefine r.slot;
  undefine r.value;
end;

procedure move_request(var target: request_r; var from: request_r);
begin
  if from.valid then
    target := from;
  else
    clear_request(target);
  end;
  clear_request(from);
end;

procedure pop_store();
begin
  for i := 0 to STORE_DEPTH - 2 do
    if i + 1 < store_held then
      store[i] := store[i + 1];
    end;
  end;
  undefine store[store_held - 1];
  store_held := store_held - 1;
end;

-- Oldest full slot still to send, or FIFO_DEPTH when none may go.
function send_slot(): 0..FIFO_DEPTH;
var s: slot_t;
begin
  if fifo[1].unsent = 0 then
    return FIFO_DEPTH;
  end;
  if VARIANT = 7 then
    s := fifo[1].sent;
    for i := 1 to FIFO_DEPTH do
      if fifo[1].slot[s].state = FULL then
        return s;
      end;
      s := next_slot(s);
    end;
    return FIFO_DEPTH;
  end;
  if fifo[1].slot[fifo[1].sent].state = FULL then
    return fifo[1].sent;
  end;
  return FIFO_DEPTH;
end;

-- ONE CLOCK CYCLE
-- Every register below is read as it stands in this cycle and written for
-- the next one. link is the registered ready pair, so the tile reacts to a
-- ready edge one cycle after the pins show it.
procedure cycle(ready_now: boolean; pop: boolean; stall0: boolean; stall1: boolean;
                response: boolean; credit_back: boolean; remote: boolean;
                store_send: 0..2; store_take: boolean);
var link: boolean;
var valid_pin: boolean;
var credit_pin: boolean;
var store_credit_pin: boolean;
var store_word: boolean;
var initial: boolean;
var s: 0..FIFO_DEPTH;
var free_for_issue: 0..FIFO_DEPTH;
var moved: array [engine_t] of boolean;
var index_ok: boolean;
var index_value: value_t;
var took_index: boolean;
var took_data: boolean;
var arrival: store_entry_r;
var idx: 0..FIFO_DEPTH-1;
begin
  link := ready;

  -- PINS
  valid_pin := out_valid & (link | VARIANT = 4);
  store_credit_pin := store_credit_out & (link | VARIANT = 9);
  store_word := ready_now & store_send != 0 & array_store_credits > 0;
  credit_pin := false;

  -- ARRAY SIDE
  if !ready_now then
    received := 0;
    undefine receive;
    undefine expect;
    array_initial := ARRAY_DEPTH;
    array_owed := 0;
    array_store_credits := 0;
  else
    if pop & received > 0 then
      if !isundefined(expect) then
        if receive[0] != expect then
          error "array receives a word out of issue order";
        end;
      end;
      expect := next_value_of(receive[0]);
      for i := 0 to ARRAY_DEPTH - 2 do
        if i + 1 < received then
          receive[i] := receive[i + 1];
        end;
      end;
      undefine receive[received - 1];
      received := received - 1;
      if array_owed = ARRAY_DEPTH then
        error "array owes more credits than its buffer holds";
      end;
      array_owed := array_owed + 1;
    end;
    if array_initial > 0 then
      array_initial := array_initial - 1;
      credit_pin := true;
    elsif array_owed > 0 then
      array_owed := array_owed - 1;
      credit_pin := true;
    end;
    if valid_pin then
      if received = ARRAY_DEPTH then
        error "array receive buffer overflow";
      end;
      receive[received] := out_value;
      received := received + 1;
    end;
    if store_credit_pin then
      if array_store_credits = STORE_DEPTH then
        error "array holds more store credits than the FIFO has entries";
      end;
      array_store_credits := array_store_credits + 1;
    end;
    if store_word then
      array_store_credits := array_store_credits - 1;
      arrival.index := store_send = 2;
      if store_send = 2 then
        arrival.value := next_value;
        next_value := next_value_of(next_value);
      else
        undefine arrival.value;
      end;
    end;
  end;

  -- CREDIT REGISTER
  -- A registered credit is used in this cycle, so its slot is free for issue
  -- at once.
  if credit_reg then
    if link_credits = ARRAY_DEPTH then
      error "link credits exceed the array receive buffer";
    end;
    link_credits := link_credits + 1;
    initial := initial_left > 0;
    if initial then
      initial_left := initial_left - 1;
    end;
    if !initial | VARIANT = 1 then
      if fifo[1].held = fifo[1].unsent then
        error "pop credit with no word sent and unpopped";
      end;
      if fifo[1].slot[fifo[1].head].state != SENT then
        error "pop credit frees a slot whose word was not sent";
      end;
      free_head(1);
    end;
  end;

  -- LINK DOWN
  if !link then
    link_credits := 0;
    initial_left := ARRAY_DEPTH;
    while fifo[1].held > fifo[1].unsent do
      if fifo[1].slot[fifo[1].head].state != SENT then
        error "link fall frees a slot whose word was not sent";
      end;
      free_head(1);
    end;
  end;

  -- SEND
  s := send_slot();
  if link & link_credits > 0 & s < FIFO_DEPTH then
    out_valid := true;
    out_value := fifo[1].slot[s].value;
    fifo[1].slot[s].state := SENT;
    if s = fifo[1].sent then
      fifo[1].sent := next_slot(s);
    end;
    fifo[1].unsent := fifo[1].unsent - 1;
    link_credits := link_credits - 1;
  else
    out_valid := false;
    undefine out_value;
  end;

  -- FIFO WRITES
  -- Local returns and gather responses have a write port each, because
  -- neither can wait.
  for e: engine_t do
    if returned[e].valid then
      write_slot(e, returned[e].slot, returned[e].value);
    end;
  end;
  if response & outstanding > 0 then
    idx := (VARIANT = 8) ? outstanding - 1 : 0;
    if !(VARIANT = 3 & returned[1].valid) then
      write_slot(1, order[idx].slot, order[0].value);
    end;
    for i := 0 to FIFO_DEPTH - 2 do
      if i >= idx & i + 1 < outstanding then
        order[i] := order[i + 1];
      end;
    end;
    undefine order[outstanding - 1];
    outstanding := outstanding - 1;
  end;

  -- PIPELINES
  for e: engine_t do
    move_request(returned[e], sram[e]);
    moved[e] := false;
    if address[e].valid then
      if address[e].remote then
        if gather_credits > 0 then
          gather_credits := gather_credits - 1;
          order[outstanding].slot := address[e].slot;
          order[outstanding].value := address[e].value;
          outstanding := outstanding + 1;
          moved[e] := true;
        end;
        if moved[e] then
          clear_request(address[e]);
        end;
      elsif !(e = 0 ? stall0 : stall1) then
        move_request(sram[e], address[e]);
        moved[e] := true;
      end;
    else
      moved[e] := true;
    end;
  end;
  if credit_back & gather_credits < GATHER_CREDITS then
    gather_credits := gather_credits + 1;
  end;

  -- ISSUE LOAD0
  -- An affine local stream, only while it is load1's index source.
  if source = FROM_LOAD0 & moved[0] & fifo[0].held < FIFO_DEPTH then
    reserve(0, false, next_value);
    next_value := next_value_of(next_value);
  end;

  -- ISSUE LOAD1
  -- The index is taken in the cycle that its read issues, and the take frees
  -- the source's slot.
  took_index := false;
  took_data := false;
  if source = FROM_LOAD0 then
    index_ok := fifo[0].unsent > 0 & fifo[0].slot[fifo[0].sent].state = FULL;
    if index_ok then
      index_value := fifo[0].slot[fifo[0].sent].value;
    end;
  else
    index_ok := store_held > 0 & store[0].index;
    if index_ok then
      index_value := store[0].value;
    end;
  end;
  if moved[1] & index_ok & fifo[1].held < FIFO_DEPTH then
    reserve(1, remote, index_value);
    if source = FROM_LOAD0 then
      if VARIANT = 2 then
        fifo[0].slot[fifo[0].sent].state := SENT;
      else
        free_head(0);
      end;
      fifo[0].sent := next_slot(fifo[0].sent);
      fifo[0].unsent := fifo[0].unsent - 1;
    else
      pop_store();
      took_index := true;
    end;
  end;

  -- STORE ENGINE
  if source = FROM_STORE_PORT & store_take & store_held > 0 & !took_index then
    if !store[0].index then
      pop_store();
      took_data := true;
    end;
  end;

  -- STORE CREDITS
  if store_word then
    if store_held = STORE_DEPTH then
      error "store FIFO overflow";
    end;
    store[store_held] := arrival;
    store_held := store_held + 1;
  end;
  if !link then
    store_given := 0;
    store_credit_out := false;
    store_owed := (VARIANT = 5) ? STORE_DEPTH : STORE_DEPTH - store_held;
  else
    if store_credit_pin & ready_now then
      store_given := store_given + 1;
    end;
    if store_word then
      if store_given = 0 then
        error "store word with no credit given";
      end;
      store_given := store_given - 1;
    end;
    if took_data | (took_index & VARIANT != 6) then
      store_owed := store_owed + 1;
    end;
    store_credit_out := store_owed > 0;
    if store_owed > 0 then
      store_owed := store_owed - 1;
    end;
  end;

  -- LINK REGISTERS
  credit_reg := credit_pin;
  if ready & !ready_now then
    falls := falls + 1;
  end;
  ready := ready_now;
end;

-- START
ruleset src: source_t do
  startstate
    source := src;
    for e: engine_t do
      for s: slot_t do
        fifo[e].slot[s].state := FREE;
      end;
      fifo[e].head := 0;
      fifo[e].sent := 0;
      fifo[e].tail := 0;
      fifo[e].held := 0;
      fifo[e].unsent := 0;
      clear_request(address[e]);
      clear_request(sram[e]);
      clear_request(returned[e]);
    end;
    next_value := 0;
    outstanding := 0;
    gather_credits := GATHER_CREDITS;
    ready := false;
    falls := 0;
    link_credits := 0;
    initial_left := ARRAY_DEPTH;
    credit_reg := false;
    out_valid := false;
    received := 0;
    array_initial := ARRAY_DEPTH;
    array_owed := 0;
    store_held := 0;
    store_given := 0;
    store_owed := 0;
    store_credit_out := false;
    array_store_credits := 0;
  end;
end;

-- CYCLE
-- Choices that cannot matter in a state are held false, so that one cycle
-- is not explored twice.
ruleset ready_now: boolean; pop: boolean; stall0: boolean; stall1: boolean;
        response: boolean; credit_back: boolean; remote: boolean;
        store_send: 0..2; store_take: boolean do
  rule "clock"
    (ready_now | !ready | falls < LINK_FALLS)
    & (!pop | (ready_now & received > 0))
    & (!stall0 | (address[0].valid & !address[0].remote))
    & (!stall1 | (address[1].valid & !address[1].remote))
    & (!response | outstanding > 0)
    & (!credit_back | gather_credits < GATHER_CREDITS)
    & (store_send = 0 | (source = FROM_STORE_PORT & ready_now & array_store_credits > 0))
    & (!store_take | (source = FROM_STORE_PORT & store_held > 0))
  ==>
  begin
    cycle(ready_now, pop, stall0, stall1, response, credit_back, remote, store_send, store_take);
  end;
end;

-- PROPERTIES
invariant "slots held match the pointers"
  forall e: engine_t do
    forall s: slot_t do
      (fifo[e].slot[s].state = FREE) = ((s + FIFO_DEPTH - fifo[e].head) % FIFO_DEPTH >= fifo[e].held)
    end
  end;

invariant "store credits within the free entries"
  store_held + store_given + store_owed + (store_credit_out ? 1 : 0) <= STORE_DEPTH;

-- From every state load1 can still deliver a word to the array.
liveness "load1 stream keeps moving"
  received > 0;
