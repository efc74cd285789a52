-- Register protocol between one host and the unit, at the message level

const
  -- sizes
  SEQUENCE_MAX : 4;
  SESSION_MAX : 3;
  INCARNATIONS : 2;
  TX_RESETS : 1;
  MUTE_EVENTS : 1;
  SLOTS : 2;

  -- 0: rules as written, S reads 0 from the eth_tx reset on (the engine keeps its own S)
  -- 1: broken, a request with q < L executes
  -- 2: broken, an arm ignores the mute-event count
  -- 3: rules as written, S cleared by the control domain some cycles after the eth_tx reset
  -- 4: broken, an open with another nonce is ignored while a session is open
  -- 5: rules as written, stops at a delayed open that ends its own host's session
  VARIANT : 0;

type
  Session : 0..SESSION_MAX;
  Sequence : 0..SEQUENCE_MAX;
  Nonce : 0..INCARNATIONS;
  Count : 0..MUTE_EVENTS;
  Operation : enum { NONE, WRITE, READ, ARM };
  Status : enum { OK, REFUSED, NO_SESSION, STALE };
  Phase : enum { OPENING, READY, WAITING, DONE };

  Request : record
    session : Session;
    sequence : Sequence;
    open : boolean;
    nonce : Nonce;
    operation : Operation;
    count : Count;
  end;

  Reply : record
    session : Session;
    sequence : Sequence;
    open : boolean;
    nonce : Nonce;
    status : Status;
    data : Count;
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
    register : Writer;
    mute_count : Count;
    clear_pending : boolean;
  end;

  host : record
    phase : Phase;
    nonce : Nonce;
    session : Session;
    next : Sequence;
    pending : Request;
    seen : Count;
  end;

  requests : array [1..SLOTS] of Request;
  request_count : 0..SLOTS;
  replies : array [1..SLOTS] of Reply;
  reply_count : 0..SLOTS;

  restarts : 0..INCARNATIONS;
  tx_resets : 0..TX_RESETS;
  mute_events : 0..MUTE_EVENTS;

  -- ghost state for the checks
  acked : Writer;
  live_session : Session;
  owner : array [1..SESSION_MAX] of Nonce;
  newest_nonce : Nonce;
  seen_by : array [1..INCARNATIONS] of Count;
  executed_session : Session;
  executed_sequence : Sequence;

-- canonical slot order

function request_key(m : Request) : 0..100000;
var key : 0..100000;
begin
  key := m.session;
  key := key * (SEQUENCE_MAX + 1) + m.sequence;
  key := key * 2 + (m.open ? 1 : 0);
  key := key * (INCARNATIONS + 1) + m.nonce;
  key := key * 4 + (m.operation = NONE ? 0 : (m.operation = WRITE ? 1 : (m.operation = READ ? 2 : 3)));
  key := key * (MUTE_EVENTS + 1) + m.count;
  return key;
end;

function reply_key(m : Reply) : 0..100000;
var key : 0..100000;
begin
  key := m.session;
  key := key * (SEQUENCE_MAX + 1) + m.sequence;
  key := key * 2 + (m.open ? 1 : 0);
  key := key * (INCARNATIONS + 1) + m.nonce;
  key := key * 4 + (m.status = OK ? 0 : (m.status = REFUSED ? 1 : (m.status = NO_SESSION ? 2 : 3)));
  key := key * (MUTE_EVENTS + 1) + m.data;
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

procedure header_reply(m : Request; status : Status);
var r : Reply;
begin
  r.session := m.session;
  r.sequence := m.sequence;
  r.open := false;
  r.nonce := m.nonce;
  r.status := status;
  r.data := 0;
  put_reply(r);
end;

procedure open_session(m : Request);
var r : Reply;
begin
  -- the model runs out of session numbers here, the datagram counts as lost
  if unit.counter < SESSION_MAX then
    unit.counter := unit.counter + 1;
    unit.session := unit.counter;
    unit.clear_pending := false;
    unit.open_nonce := m.nonce;
    unit.last := m.sequence;
    r.session := unit.session;
    r.sequence := m.sequence;
    r.open := true;
    r.nonce := m.nonce;
    r.status := OK;
    r.data := 0;
    unit.cache := r;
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

procedure execute(m : Request);
var r : Reply;
    w : Writer;
    origin : Nonce;
begin
  -- ownership and order
  origin := owner[m.session];
  assert m.session = live_session & origin = newest_nonce
    "ownership: a request of an ended session or an earlier host executes";
  assert m.session != executed_session | m.sequence > executed_sequence
    "order: executed sequence numbers do not increase within a session";
  executed_session := m.session;
  executed_sequence := m.sequence;

  r.session := m.session;
  r.sequence := m.sequence;
  r.open := false;
  r.nonce := m.nonce;
  r.status := OK;
  r.data := 0;

  switch m.operation
  case WRITE:
    w.nonce := origin;
    w.sequence := m.sequence;
    assert later(w, unit.register) "data: an older write overwrites a newer one";
    unit.register := w;
  case READ:
    r.data := unit.mute_count;
  case ARM:
    if m.count = unit.mute_count | VARIANT = 2 then
      assert !isundefined(seen_by[origin]) & seen_by[origin] = unit.mute_count
        "arm: a mute that the host has not seen is cleared";
    else
      r.status := REFUSED;
    end;
  else
    error "request without an operation";
  end;

  unit.last := m.sequence;
  unit.cache := r;
  put_reply(r);
end;

procedure receive_request(m : Request);
begin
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
    header_reply(m, NO_SESSION);
  elsif m.sequence = unit.last then
    put_reply(unit.cache);
  elsif m.sequence < unit.last & VARIANT != 1 then
    header_reply(m, STALE);
  else
    execute(m);
  end;
end;

-- host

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
  host.pending := m;
  host.session := 0;
  host.phase := OPENING;
end;

procedure host_finish();
begin
  undefine host.pending;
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
  else
    switch r.status
    case OK:
      if host.pending.operation = WRITE then
        acked.nonce := host.nonce;
        acked.sequence := r.sequence;
      elsif host.pending.operation = READ then
        host.seen := r.data;
        seen_by[host.nonce] := r.data;
      end;
      host_finish();
    case REFUSED:
      if host.pending.operation != ARM then
        error "refused operation other than arm";
      end;
      host_finish();
    case NO_SESSION:
      if host.next = SEQUENCE_MAX then
        undefine host.pending;
        host.phase := DONE;
      else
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
  unit.mute_count := 0;
  unit.clear_pending := false;

  undefine host;
  host.nonce := 1;
  host.next := 0;
  host_open();

  undefine requests;
  request_count := 0;
  undefine replies;
  reply_count := 0;

  restarts := 0;
  tx_resets := 0;
  mute_events := 0;

  undefine acked;
  live_session := 0;
  newest_nonce := 0;
  undefine seen_by;
  undefine owner;
  executed_session := 0;
  executed_sequence := 0;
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
    host.phase = READY & operation != NONE & (operation != ARM | !isundefined(host.seen))
  ==>
  var m : Request;
  begin
    host.next := host.next + 1;
    m.session := host.session;
    m.sequence := host.next;
    m.open := false;
    m.nonce := 0;
    m.operation := operation;
    m.count := (operation = ARM ? host.seen : 0);
    host.pending := m;
    host.phase := WAITING;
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

rule "eth_tx reset"
  tx_resets < TX_RESETS
==>
begin
  tx_resets := tx_resets + 1;
  unit.last := 0;
  unit.open_nonce := 0;
  undefine unit.cache;
  live_session := 0;
  if VARIANT = 3 then
    unit.clear_pending := unit.session != 0;
  else
    unit.session := 0;
  end;
end;

rule "control clears session"
  unit.clear_pending
==>
begin
  unit.session := 0;
  unit.clear_pending := false;
end;

rule "mute event"
  mute_events < MUTE_EVENTS
==>
begin
  mute_events := mute_events + 1;
  unit.mute_count := unit.mute_count + 1;
end;

-- network

ruleset index : 1..SLOTS do
  rule "unit receives"
    index <= request_count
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
