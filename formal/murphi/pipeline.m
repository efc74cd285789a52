-- Register engine in the eth_tx domain, one rule firing per clock cycle

const
  -- sizes
  SEQUENCE_MAX : 3;
  SESSION_MAX : 2;
  RX_DEPTH : 2;
  QUEUE_DEPTH : 2;
  REPLY_WORDS : 2;

  -- 0: as written, decisions go to the transmitter queue at once, S read from the synchronized copy
  -- 1: broken, as 2 but COMMIT never waits for the transmitter
  -- 2: both fixes, decisions wait for an idle transmitter and the engine keeps its own S
  -- 3: only the session fix
  -- 4: only the transmitter fix
  -- 5: broken, as 2 but COMMIT waits for a transmitter request that never comes
  -- 6: as 3, with the header-only reply carried in the transmitter request instead of a buffer
  -- 7: as 2, but COMMIT waits only while the transmitter reads the cache, as written
  VARIANT : 0;

  ARRIVALS : SEQUENCE_MAX * (SESSION_MAX + 1);

type
  Session : 0..SESSION_MAX;
  Sequence : 0..SEQUENCE_MAX;
  Word : 0..REPLY_WORDS - 1;
  Kind : enum { EXECUTED, NO_SESSION, STALE };
  Class : enum { OPEN_NEW, OPEN_REPEAT, NO_SESSION_REPLY, REPEAT, STALE_REPLY, EXECUTE };
  Stage : enum { IDLE, PARSE, WAIT_TRANSMITTER, HEADER, OPERATION, COMMIT };
  Buffer : 0..2;
  TransmitState : enum { TX_IDLE, TX_SEND, TX_GAP };

  Datagram : record
    open : boolean;
    session : Session;
    sequence : Sequence;
  end;

  -- every word of a reply carries the tag of the datagram it answers
  Tag : record
    session : Session;
    sequence : Sequence;
    kind : Kind;
  end;

  SendRequest : record
    buffer : Buffer;
    length : 1..REPLY_WORDS;
    expected : Tag;
  end;

  State : record
    rx : array [0..RX_DEPTH - 1] of Datagram;
    rx_count : 0..RX_DEPTH;

    stage : Stage;
    current : Datagram;
    class : Class;
    reply : SendRequest;
    new_session : Session;

    -- protocol state
    control_session : Session;
    counter : Session;
    session_copy : Session;
    last : Sequence;

    -- reply buffers, 2 is the header-only buffer
    cache_index : 0..1;
    buffers : array [0..1] of array [Word] of Tag;
    header_buffer : Tag;

    queue : array [0..QUEUE_DEPTH - 1] of SendRequest;
    queue_count : 0..QUEUE_DEPTH;
    transmit : TransmitState;
    sending : SendRequest;
    word : Word;

    -- ghost: the reply that the rules say belongs to L
    cache_tag : Tag;
  end;

var
  s : State;

function decision_waits() : boolean;
begin
  return VARIANT = 1 | VARIANT = 2 | VARIANT = 4 | VARIANT = 5 | VARIANT = 7;
end;

function session_local() : boolean;
begin
  return VARIANT != 0 & VARIANT != 4;
end;

function commit_allowed(st : State) : boolean;
begin
  if VARIANT = 1 then
    return true;
  elsif VARIANT = 5 then
    return st.queue_count > 0;
  elsif decision_waits() & VARIANT != 7 then
    return st.transmit != TX_SEND & st.queue_count = 0;
  elsif st.transmit = TX_SEND then
    return st.sending.buffer != st.cache_index;
  else
    return true;
  end;
end;

function names(st : State; buffer : Buffer) : boolean;
begin
  if st.transmit = TX_SEND & st.sending.buffer = buffer then
    return true;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < st.queue_count & st.queue[i].buffer = buffer then
      return true;
    end;
  end;
  return false;
end;

function decode(arrival : 1..ARRIVALS) : Datagram;
var d : Datagram;
    index : 0..ARRIVALS;
begin
  index := arrival - 1;
  d.sequence := index % SEQUENCE_MAX + 1;
  d.session := index / SEQUENCE_MAX;
  d.open := d.session = 0;
  return d;
end;

function tag_of(session : Session; sequence : Sequence; kind : Kind) : Tag;
var t : Tag;
begin
  t.session := session;
  t.sequence := sequence;
  t.kind := kind;
  return t;
end;

function classify(d : Datagram; session : Session; last : Sequence) : Class;
begin
  if d.open then
    if session != 0 & d.sequence = last then
      return OPEN_REPEAT;
    else
      return OPEN_NEW;
    end;
  elsif d.session != session | session = 0 then
    return NO_SESSION_REPLY;
  elsif d.sequence = last then
    return REPEAT;
  elsif d.sequence < last then
    return STALE_REPLY;
  else
    return EXECUTE;
  end;
end;

startstate "reset"
begin
  undefine s;
  s.rx_count := 0;
  s.stage := IDLE;
  s.control_session := 0;
  s.counter := 0;
  s.session_copy := 0;
  s.last := 0;
  s.cache_index := 0;
  s.queue_count := 0;
  s.transmit := TX_IDLE;
end;

ruleset arrival : 0..ARRIVALS; acknowledge : boolean; synchronize : boolean; advance : boolean do
  rule "clock"
  var o : State;
      n : State;
      post : boolean;
      request : SendRequest;
      read : Tag;
      build : 0..1;
  begin
    o := s;
    n := s;
    post := false;
    undefine request;

    -- transmitter
    if o.transmit = TX_SEND then
      if o.sending.buffer = 2 & VARIANT = 6 then
        read := o.sending.expected;
      elsif o.sending.buffer = 2 then
        read := o.header_buffer;
      else
        read := o.buffers[o.sending.buffer][o.word];
      end;
      assert !isundefined(read.kind) & read = o.sending.expected
        "transmitter: a word that is not part of the decided reply is sent";
      -- the MAC takes a word when it is ready, so a reply can take any number of cycles
      if !advance then
      elsif o.word = o.sending.length - 1 then
        n.transmit := TX_GAP;
        undefine n.sending;
        undefine n.word;
      else
        n.word := o.word + 1;
      end;
    elsif o.transmit = TX_GAP then
      n.transmit := TX_IDLE;
    elsif o.queue_count > 0 then
      n.transmit := TX_SEND;
      n.sending := o.queue[0];
      n.word := 0;
      for i := 1 to QUEUE_DEPTH - 1 do
        n.queue[i - 1] := o.queue[i];
      end;
      undefine n.queue[QUEUE_DEPTH - 1];
      n.queue_count := o.queue_count - 1;
    end;

    -- session copy from the control domain
    if synchronize & !session_local() then
      n.session_copy := o.control_session;
    end;

    -- engine
    build := 1 - o.cache_index;
    switch o.stage
    case IDLE:
      if o.rx_count > 0 then
        n.stage := PARSE;
        n.current := o.rx[0];
        for i := 1 to RX_DEPTH - 1 do
          n.rx[i - 1] := o.rx[i];
        end;
        undefine n.rx[RX_DEPTH - 1];
        n.rx_count := o.rx_count - 1;
      end;

    case PARSE:
      n.class := classify(o.current, o.session_copy, o.last);
      if n.class = NO_SESSION_REPLY | n.class = REPEAT | n.class = OPEN_REPEAT then
        assert n.class = NO_SESSION_REPLY | o.current.open | o.current.session = o.control_session
          "ownership: a request of an ended session is answered from the cache";
      end;
      switch n.class
      case OPEN_REPEAT, REPEAT:
        n.reply.buffer := o.cache_index;
        n.reply.length := REPLY_WORDS;
        n.reply.expected := o.cache_tag;
        n.stage := WAIT_TRANSMITTER;
      case NO_SESSION_REPLY:
        n.reply.buffer := 2;
        n.reply.length := 1;
        n.reply.expected := tag_of(o.current.session, o.current.sequence, NO_SESSION);
        n.stage := WAIT_TRANSMITTER;
      case STALE_REPLY:
        n.reply.buffer := 2;
        n.reply.length := 1;
        n.reply.expected := tag_of(o.current.session, o.current.sequence, STALE);
        n.stage := WAIT_TRANSMITTER;
      case OPEN_NEW, EXECUTE:
        assert o.current.open | o.current.session = o.control_session
          "ownership: a request of an ended session executes";
        n.stage := HEADER;
      end;

    case WAIT_TRANSMITTER:
      -- the reply decision
      if !decision_waits() | (o.transmit != TX_SEND & o.queue_count = 0) then
        if o.reply.buffer = 2 then
          n.header_buffer := o.reply.expected;
        end;
        request := o.reply;
        post := true;
        undefine n.reply;
        undefine n.class;
        undefine n.current;
        n.stage := IDLE;
      end;

    case HEADER:
      if o.current.open then
        -- the model has no session numbers left, the datagram counts as lost
        if o.counter = SESSION_MAX then
          undefine n.class;
          undefine n.current;
          n.stage := IDLE;
        elsif acknowledge then
          n.counter := o.counter + 1;
          n.control_session := o.counter + 1;
          n.new_session := o.counter + 1;
          n.buffers[build][0] := tag_of(o.counter + 1, o.current.sequence, EXECUTED);
          n.stage := OPERATION;
        end;
      else
        n.buffers[build][0] := tag_of(o.current.session, o.current.sequence, EXECUTED);
        n.stage := OPERATION;
      end;

    case OPERATION:
      -- one operation over the request/acknowledge crossing
      if o.current.open | acknowledge then
        if o.current.open then
          n.buffers[build][1] := tag_of(o.new_session, o.current.sequence, EXECUTED);
        else
          n.buffers[build][1] := tag_of(o.current.session, o.current.sequence, EXECUTED);
        end;
        n.stage := COMMIT;
      end;

    case COMMIT:
      if commit_allowed(o) then
        n.last := o.current.sequence;
        n.cache_index := build;
        if o.current.open then
          n.cache_tag := tag_of(o.new_session, o.current.sequence, EXECUTED);
        else
          n.cache_tag := tag_of(o.current.session, o.current.sequence, EXECUTED);
        end;
        if o.current.open & session_local() then
          n.session_copy := o.new_session;
        end;
        request.buffer := build;
        request.length := REPLY_WORDS;
        request.expected := n.cache_tag;
        post := true;
        undefine n.new_session;
        undefine n.class;
        undefine n.current;
        n.stage := IDLE;
      end;
    end;

    -- a request that finds the queue full is dropped, as a lost reply
    if post & n.queue_count < QUEUE_DEPTH then
      n.queue[n.queue_count] := request;
      n.queue_count := n.queue_count + 1;
    end;

    -- receive path, a full buffer drops the datagram
    if arrival > 0 & n.rx_count < RX_DEPTH then
      n.rx[n.rx_count] := decode(arrival);
      n.rx_count := n.rx_count + 1;
    end;

    -- contents that nothing will read again
    for b := 0 to 1 do
      if b != n.cache_index & !(n.stage = OPERATION | n.stage = COMMIT) & !names(n, b) then
        undefine n.buffers[b];
      end;
    end;
    if !names(n, 2) then
      undefine n.header_buffer;
    end;

    s := n;
  end;
end;

liveness "engine returns to idle"
  s.stage = IDLE | s.stage = PARSE;
