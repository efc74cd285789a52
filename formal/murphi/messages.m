-- Register protocol between one host and the unit, at the message level

const
  -- sizes
  SEQUENCE_MAX : 4;
  SESSION_MAX : 3;
  INCARNATIONS : 2;
  CONTROL_RESETS : 1;
  RX_RESETS : 1;
  MUTE_EVENTS : 1;
  SLOTS : 2;
  BLOCK_READS : 1;
  SWAPS : 1;

  -- 0: rules as written
  -- 1: broken, a request with q < L executes
  -- 2: broken, an arm ignores the mute-event count
  -- 3: broken, a control reset keeps S, L and the cache
  -- 4: broken, an open with another nonce is ignored while a session is open
  -- 5: rules as written, stops at a delayed open that ends its own host's session
  -- 6: broken, an eth_rx reset makes the engine start the datagram in hand again
  -- 7: broken, a swap toggles the bank instead of selecting the one it names
  -- 8: broken, a long block read of data that is not frozen executes
  -- 9: broken, after a control reset the engine resumes the datagram in hand where it stopped
  VARIANT : 0;

type
  Session : 0..SESSION_MAX;
  Sequence : 0..SEQUENCE_MAX;
  Nonce : 0..INCARNATIONS;
  Count : 0..MUTE_EVENTS;
  Bank : 0..1;
  Frame : 0..2;
  Operation : enum { NONE, LOAD, READ, ARM, BLOCK };
  Status : enum { OK, REFUSED, NO_SESSION, STALE };
  Phase : enum { OPENING, READY, WAITING, DONE };

  -- LOAD is a register write followed by a swap that names a bank (the write alone with SWAPS = 0)
  Request : record
    session : Session;
    sequence : Sequence;
    open : boolean;
    nonce : Nonce;
    operation : Operation;
    count : Count;
    bank : Bank;
  end;

  -- frame 0 is a whole reply, frames 1 and 2 carry the halves of a long block read
  Reply : record
    session : Session;
    sequence : Sequence;
    open : boolean;
    nonce : Nonce;
    status : Status;
    data : Count;
    frame : Frame;
  end;

  Writer : record
    nonce : Nonce;
    sequence : Sequence;
  end;

var
  unit : record
    session : Session;
    counter : Session;
    last : Sequence;
    open_nonce : Nonce;
    cache : Reply;
    cache_block : boolean;
    busy : boolean;
    hand : Request;
    step : 1..2;
    register : Writer;
    mute_count : Count;
    bank : Bank;
    frozen : boolean;
    record_data : Count;
  end;

  host : record
    phase : Phase;
    nonce : Nonce;
    session : Session;
    next : Sequence;
    pending : Request;
    resume : Request;
    seen : Count;
    frames : array [1..2] of Count;
  end;

  requests : array [1..SLOTS] of Request;
  request_count : 0..SLOTS;
  replies : array [1..SLOTS] of Reply;
  reply_count : 0..SLOTS;

  restarts : 0..INCARNATIONS;
  control_resets : 0..CONTROL_RESETS;
  rx_resets : 0..RX_RESETS;
  mute_events : 0..MUTE_EVENTS;

  -- ghost state for the checks
  acked : Writer;
  live_session : Session;
  owner : array [1..SESSION_MAX] of Nonce;
  newest_nonce : Nonce;
  seen_by : array [1..INCARNATIONS] of Count;
  executed_session : Session;
  executed_sequence : Sequence;
  executed_step : 0..2;

-- canonical slot order

function operation_code(operation : Operation) : 0..4;
begin
  switch operation
  case NONE: return 0;
  case LOAD: return 1;
  case READ: return 2;
  case ARM: return 3;
  else return 4;
  end;
end;

function status_code(status : Status) : 0..3;
begin
  switch status
  case OK: return 0;
  case REFUSED: return 1;
  case NO_SESSION: return 2;
  else return 3;
  end;
end;

function request_key(m : Request) : 0..100000;
var key : 0..100000;
begin
  key := m.session;
  key := key * (SEQUENCE_MAX + 1) + m.sequence;
  key := key * 2 + (m.open ? 1 : 0);
  key := key * (INCARNATIONS + 1) + m.nonce;
  key := key * 5 + operation_code(m.operation);
  key := key * (MUTE_EVENTS + 1) + m.count;
  key := key * 2 + m.bank;
  return key;
end;

function reply_key(m : Reply) : 0..100000;
var key : 0..100000;
begin
  key := m.session;
  key := key * (SEQUENCE_MAX + 1) + m.sequence;
  key := key * 2 + (m.open ? 1 : 0);
  key := key * (INCARNATIONS + 1) + m.nonce;
  key := key * 4 + status_code(m.status);
  key := key * (MUTE_EVENTS + 1) + m.data;
  key := key * 3 + m.frame;
  return key;
end;

-- network

procedure put_request(m : Request);
var position : 1..SLOTS + 1;
begin
  -- a full network drops the datagram
  if request_count < SLOTS then
    position := request_count + 1;
    while position > 1 & request_key(requests[position - 1]) > request_key(m) do
      requests[position] := requests[position - 1];
      position := position - 1;
    end;
    requests[position] := m;
    request_count := request_count + 1;
  end;
end;

procedure take_request(index : 1..SLOTS);
var slot : 1..SLOTS;
begin
  slot := index;
  while slot < request_count do
    requests[slot] := requests[slot + 1];
    slot := slot + 1;
  end;
  undefine requests[request_count];
  request_count := request_count - 1;
end;

procedure put_reply(m : Reply);
var position : 1..SLOTS + 1;
begin
  if reply_count < SLOTS then
    position := reply_count + 1;
    while position > 1 & reply_key(replies[position - 1]) > reply_key(m) do
      replies[position] := replies[position - 1];
      position := position - 1;
    end;
    replies[position] := m;
    reply_count := reply_count + 1;
  end;
end;

procedure take_reply(index : 1..SLOTS);
var slot : 1..SLOTS;
begin
  slot := index;
  while slot < reply_count do
    replies[slot] := replies[slot + 1];
    slot := slot + 1;
  end;
  undefine replies[reply_count];
  reply_count := reply_count - 1;
end;

-- unit

function reply_to(m : Request; status : Status) : Reply;
var r : Reply;
begin
  r.session := m.session;
  r.sequence := m.sequence;
  r.open := false;
  r.nonce := m.nonce;
  r.status := status;
  r.data := 0;
  r.frame := 0;
  return r;
end;

procedure open_session(m : Request);
var r : Reply;
begin
  -- the model runs out of session numbers here, the datagram counts as lost
  if unit.counter < SESSION_MAX then
    unit.counter := unit.counter + 1;
    unit.session := unit.counter;
    unit.open_nonce := m.nonce;
    unit.last := m.sequence;
    r := reply_to(m, OK);
    r.session := unit.session;
    r.open := true;
    unit.cache := r;
    unit.cache_block := false;
    put_reply(r);
    live_session := unit.session;
    owner[unit.session] := m.nonce;
    if m.nonce > newest_nonce then
      newest_nonce := m.nonce;
    end;
  end;
end;

function later(a : Writer; b : Writer) : boolean;
begin
  if isundefined(b.nonce) then
    return true;
  elsif isundefined(a.nonce) then
    return false;
  else
    return a.nonce > b.nonce | (a.nonce = b.nonce & a.sequence > b.sequence);
  end;
end;

procedure check_execution(m : Request; step : 1..2);
var origin : Nonce;
begin
  origin := owner[m.session];
  assert m.session = live_session & origin = newest_nonce
    "ownership: a request of an ended session or an earlier host executes";
  if m.session = executed_session then
    assert m.sequence >= executed_sequence
      "order: executed sequence numbers do not increase within a session";
    assert m.sequence > executed_sequence | step > executed_step
      "once: an operation of a datagram executes a second time";
  end;
  executed_session := m.session;
  executed_sequence := m.sequence;
  executed_step := step;
end;

-- a long block read is never cached, so a repeat comes through here as well
procedure block_read(m : Request; var r : Reply);
begin
  r := reply_to(m, OK);
  if unit.frozen | VARIANT = 8 then
    r.data := unit.record_data;
    r.frame := 1;
    put_reply(r);
    r.frame := 2;
    put_reply(r);
  else
    r.status := REFUSED;
    put_reply(r);
  end;
end;

-- A handled datagram can only be answered again by its header, so its
-- operation is dropped. Once no control reset is to come, holding it changes
-- nothing and the slot is released at once.
procedure settle();
begin
  if control_resets = CONTROL_RESETS then
    undefine unit.hand;
  else
    undefine unit.hand.operation;
    undefine unit.hand.count;
    undefine unit.hand.bank;
  end;
end;

procedure commit(r : Reply);
begin
  unit.last := unit.hand.sequence;
  if r.frame = 0 then
    unit.cache := r;
    unit.cache_block := false;
    put_reply(r);
  else
    undefine unit.cache;
    unit.cache_block := true;
  end;
  unit.busy := false;
  undefine unit.step;
  settle();
end;

procedure execute_step();
var m : Request;
    r : Reply;
    w : Writer;
begin
  m := unit.hand;
  check_execution(m, unit.step);
  r := reply_to(m, OK);

  switch m.operation
  case LOAD:
    if unit.step = 1 then
      w.nonce := owner[m.session];
      w.sequence := m.sequence;
      assert later(w, unit.register) "data: an older write overwrites a newer one";
      unit.register := w;
      if SWAPS = 1 then
        unit.step := 2;
      else
        commit(r);
      end;
    else
      if VARIANT = 7 then
        unit.bank := 1 - unit.bank;
      else
        unit.bank := m.bank;
      end;
      assert unit.bank = m.bank "swap: a swap leaves a bank selected that the host did not ask for";
      commit(r);
    end;
  case READ:
    r.data := unit.mute_count;
    commit(r);
  case ARM:
    if m.count = unit.mute_count | VARIANT = 2 then
      assert !isundefined(seen_by[owner[m.session]]) & seen_by[owner[m.session]] = unit.mute_count
        "arm: a mute that the host has not seen is cleared";
      unit.frozen := false;
    else
      r.status := REFUSED;
    end;
    commit(r);
  case BLOCK:
    block_read(m, r);
    commit(r);
  else
    error "request without an operation";
  end;
end;

-- The datagram stays in hand until the engine releases its slot, also when it executes nothing.
procedure receive_request(m : Request);
var r : Reply;
begin
  unit.hand := m;
  if m.open then
    if m.session != 0 then
      error "open request with a session field";
    end;
    if unit.session != 0 & m.nonce = unit.open_nonce & m.sequence = unit.last then
      put_reply(unit.cache);
    elsif VARIANT = 4 & unit.session != 0 & m.nonce != unit.open_nonce then
      -- ignored
    else
      assert VARIANT != 5 | unit.session = 0 | owner[unit.session] != m.nonce | m.sequence >= unit.last
        "witness: a delayed duplicate open ends the session of its own host";
      open_session(m);
    end;
  elsif m.session != unit.session | unit.session = 0 then
    put_reply(reply_to(m, NO_SESSION));
  elsif m.sequence = unit.last & unit.cache_block then
    block_read(m, r);
  elsif m.sequence = unit.last then
    put_reply(unit.cache);
  elsif m.sequence < unit.last & VARIANT != 1 then
    put_reply(reply_to(m, STALE));
  else
    unit.busy := true;
    unit.step := 1;
    execute_step();
  end;
  if !unit.busy then
    settle();
  end;
end;

-- host

procedure host_issue(operation : Operation; count : Count; bank : Bank);
var m : Request;
begin
  host.next := host.next + 1;
  m.session := host.session;
  m.sequence := host.next;
  m.open := false;
  m.nonce := 0;
  m.operation := operation;
  m.count := count;
  m.bank := bank;
  host.pending := m;
  host.phase := WAITING;
end;

procedure host_open();
var m : Request;
begin
  host.next := host.next + 1;
  m.session := 0;
  m.sequence := host.next;
  m.open := true;
  m.nonce := host.nonce;
  m.operation := NONE;
  m.count := 0;
  m.bank := 0;
  host.pending := m;
  host.session := 0;
  host.phase := OPENING;
end;

procedure host_finish();
begin
  undefine host.pending;
  undefine host.frames;
  if host.next = SEQUENCE_MAX then
    host.phase := DONE;
  else
    host.phase := READY;
  end;
end;

procedure receive_reply(r : Reply);
begin
  if r.open & r.nonce != host.nonce then
    -- open of an earlier incarnation
  elsif !r.open & (r.session != host.session | host.session = 0) then
    -- another session
  elsif r.sequence > host.next then
    error "reply to a request that was never sent";
  elsif r.sequence < host.next | host.phase = READY | host.phase = DONE then
    -- duplicate of an answered request
  elsif r.open != host.pending.open then
    error "reply of the wrong kind";
  elsif host.phase = OPENING then
    if r.status != OK then
      error "open refused";
    end;
    host.session := r.session;
    host_finish();
    -- after NO_SESSION the host sends the same operation again in the new session
    if host.phase = READY & !isundefined(host.resume.operation) then
      host_issue(host.resume.operation, host.resume.count, host.resume.bank);
    end;
    undefine host.resume;
  else
    switch r.status
    case OK:
      if host.pending.operation = BLOCK then
        if r.frame = 0 then
          error "long block read answered in one frame";
        end;
        if isundefined(host.frames[r.frame]) then
          host.frames[r.frame] := r.data;
        end;
        if !isundefined(host.frames[1]) & !isundefined(host.frames[2]) then
          assert host.frames[1] = host.frames[2]
            "block: the frames of one long block read come from different reads";
          host_finish();
        end;
      else
        if r.frame != 0 then
          error "frame of a long block read for another operation";
        end;
        if host.pending.operation = LOAD then
          acked.nonce := host.nonce;
          acked.sequence := r.sequence;
        elsif host.pending.operation = READ then
          host.seen := r.data;
          seen_by[host.nonce] := r.data;
        end;
        host_finish();
      end;
    case REFUSED:
      if host.pending.operation != ARM & host.pending.operation != BLOCK then
        error "refused operation other than arm or block read";
      end;
      host_finish();
    case NO_SESSION:
      if host.next = SEQUENCE_MAX then
        undefine host.pending;
        undefine host.frames;
        host.phase := DONE;
      else
        host.resume := host.pending;
        undefine host.frames;
        host_open();
      end;
    case STALE:
      error "outstanding request answered as stale";
    end;
  end;
end;

startstate "power on"
begin
  undefine unit;
  unit.session := 0;
  unit.counter := 0;
  unit.last := 0;
  unit.open_nonce := 0;
  unit.cache_block := false;
  unit.busy := false;
  unit.mute_count := 0;
  unit.bank := 0;
  unit.frozen := false;
  unit.record_data := 0;

  undefine host;
  host.nonce := 1;
  host.next := 0;
  host_open();

  undefine requests;
  request_count := 0;
  undefine replies;
  reply_count := 0;

  restarts := 0;
  control_resets := 0;
  rx_resets := 0;
  mute_events := 0;

  undefine acked;
  live_session := 0;
  newest_nonce := 0;
  undefine seen_by;
  undefine owner;
  executed_session := 0;
  executed_sequence := 0;
  executed_step := 0;
end;

-- host rules

rule "host sends"
  (host.phase = OPENING | host.phase = WAITING) & request_count < SLOTS
==>
begin
  put_request(host.pending);
end;

ruleset operation : Operation do
  rule "host issues"
    host.phase = READY & operation != NONE
    & (operation != ARM | !isundefined(host.seen))
    & (operation != BLOCK | BLOCK_READS = 1)
  ==>
  begin
    -- a swap asks for the bank that is inactive when the host issues it
    host_issue(operation, (operation = ARM ? host.seen : 0), (operation = LOAD & SWAPS = 1 ? 1 - unit.bank : 0));
  end;
end;

rule "host restarts"
  restarts < INCARNATIONS - 1
==>
begin
  restarts := restarts + 1;
  undefine host;
  host.nonce := restarts + 1;
  host.next := 0;
  host_open();
end;

rule "host done"
  host.phase = DONE
==>
begin
end;

-- unit events

rule "engine continues"
  unit.busy
==>
begin
  execute_step();
end;

rule "engine releases"
  !unit.busy & !isundefined(unit.hand.sequence)
==>
begin
  undefine unit.hand;
end;

-- The datagram in hand stays in the receive buffer and is handled again
-- first, committed or not. Nothing else the unit does depends on the cycles in
-- between, so it is handled within the reset rule.
rule "control reset"
  control_resets < CONTROL_RESETS
==>
var m : Request;
    again : boolean;
begin
  control_resets := control_resets + 1;
  if VARIANT != 3 then
    unit.session := 0;
    unit.last := 0;
    unit.open_nonce := 0;
    undefine unit.cache;
    unit.cache_block := false;
    live_session := 0;
  end;

  again := !isundefined(unit.hand.sequence) & !(VARIANT = 9 & unit.busy);
  if again then
    m := unit.hand;
    unit.busy := false;
    undefine unit.hand;
    undefine unit.step;
    receive_request(m);
  end;
end;

-- Under the rules the reset only loses the frame being written, which the
-- network already does, so the count is kept only for the broken variant.
rule "eth_rx reset"
  rx_resets < RX_RESETS
==>
begin
  if VARIANT = 6 & unit.busy then
    rx_resets := rx_resets + 1;
    unit.step := 1;
  end;
end;

rule "mute event"
  mute_events < MUTE_EVENTS
==>
begin
  mute_events := mute_events + 1;
  unit.mute_count := unit.mute_count + 1;
  unit.frozen := true;
end;

rule "post-mortem buffer records"
  BLOCK_READS = 1 & !unit.frozen
==>
begin
  unit.record_data := 1 - unit.record_data;
end;

-- network

ruleset index : 1..SLOTS do
  rule "unit receives"
    index <= request_count & isundefined(unit.hand.sequence)
  ==>
  var m : Request;
  begin
    m := requests[index];
    take_request(index);
    receive_request(m);
  end;

  rule "request lost"
    index <= request_count
  ==>
  begin
    take_request(index);
  end;

  rule "request duplicated"
    index <= request_count & request_count < SLOTS
  ==>
  begin
    put_request(requests[index]);
  end;

  rule "host receives"
    index <= reply_count
  ==>
  var r : Reply;
  begin
    r := replies[index];
    take_reply(index);
    receive_reply(r);
  end;

  rule "reply lost"
    index <= reply_count
  ==>
  begin
    take_reply(index);
  end;

  rule "reply duplicated"
    index <= reply_count & reply_count < SLOTS
  ==>
  begin
    put_reply(replies[index]);
  end;
end;

-- properties

invariant "data: an acknowledged write holds until a later write of the host"
  isundefined(acked.nonce)
  | (!isundefined(unit.register.nonce)
     & ((unit.register.nonce = acked.nonce & unit.register.sequence = acked.sequence)
        | later(unit.register, acked)));

liveness "host can finish"
  host.phase = DONE | unit.counter = SESSION_MAX;
