-- Register engine in the control domain with both frame buffers, one rule firing per control cycle

const
  -- sizes
  SEQUENCE_MAX : 2;
  SLOTS : 2;
  WORDS : 2;
  REPLY_WORDS : 2;
  RX_RESETS : 1;
  TX_RESETS : 1;
  CONTROL_RESETS : 1;
  -- 1 sends only good frames, 3 adds the spoilt and the blind ones
  KINDS : 3;

  -- 0: rules as written
  -- 1: broken, a header-only reply is written into its slot without waiting for the transmitter
  -- 2: broken, an eth_rx reset restarts the writer's pointer at the reader's pointer as it sees it
  -- 3: broken, the engine executes the operation word while the check pass reads it
  -- 4: broken, a datagram with a zero UDP checksum is executed
  -- 5: broken, COMMIT waits for a transmitter request that never comes
  -- 6: broken, an eth_tx reset clears the done toggle and the request synchronizer
  -- 7: broken, a control reset clears the request toggle and the done synchronizer
  -- 8: broken, after a control reset the engine starts without waiting for the transmitter
  VARIANT : 0;

  POINTERS : 2 * SLOTS;

type
  Sequence : 1..SEQUENCE_MAX;
  Slot : 0..SLOTS - 1;
  Pointer : 0..POINTERS - 1;
  Word : 0..WORDS - 1;
  ReplyWord : 0..REPLY_WORDS - 1;

  -- SPOILT: an upset in the byte path after the FCS check, BLIND: the same with a zero UDP checksum
  Kind : enum { GOOD, SPOILT, BLIND };
  Datagram : record
    sequence : Sequence;
    kind : Kind;
  end;

  Result : enum { EXECUTED, STALE, NO_SESSION, MALFORMED };
  Tag : record
    sequence : Sequence;
    result : Result;
  end;

  -- buffer 2 is the header-only slot
  Buffer : 0..2;
  SendRequest : record
    buffer : Buffer;
    length : 1..REPLY_WORDS;
    expected : Tag;
  end;

  Stage : enum { START, IDLE, CHECK, DECIDE, EXECUTE, COMMIT, REPLY, RELEASE };
  Transmit : enum { TX_IDLE, TX_SEND, TX_GAP };

  State : record
    -- eth_rx writer
    slots : array [Slot] of array [Word] of Datagram;
    filled : Pointer;
    writing : boolean;
    frame : Datagram;
    next_word : Word;
    released_seen : Pointer;

    -- engine in clk_control
    released : Pointer;
    filled_seen : Pointer;
    stage : Stage;
    word : Word;
    checked : Datagram;
    mixed : boolean;
    reply : SendRequest;
    session_open : boolean;
    opening : boolean;
    last : 0..SEQUENCE_MAX;
    cache_index : 0..1;
    toggle : boolean;
    posted : SendRequest;
    done_seen : boolean;

    -- transmit buffer
    buffers : array [0..1] of array [ReplyWord] of Tag;
    header_buffer : Tag;

    -- eth_tx transmitter
    toggle_seen : boolean;
    done : boolean;
    transmit : Transmit;
    sending : SendRequest;
    reply_word : ReplyWord;

    rx_resets : 0..RX_RESETS;
    tx_resets : 0..TX_RESETS;
    control_resets : 0..CONTROL_RESETS;

    -- ghost
    cache_tag : Tag;
    executed : 0..SEQUENCE_MAX;
  end;

var
  s : State;

function distance(first : Pointer; second : Pointer) : 0..POINTERS - 1;
begin
  return (second + POINTERS - first) % POINTERS;
end;

-- the slot is in the engine's hand, or holds a committed frame that the reader has not released
function reader_owns(st : State; slot : Slot) : boolean;
var k : 0..POINTERS;
begin
  if st.stage != START & st.stage != IDLE & st.released % SLOTS = slot then
    return true;
  end;
  if distance(st.released, st.filled) <= SLOTS then
    k := 0;
    while k < distance(st.released, st.filled) do
      if (st.released + k) % SLOTS = slot then
        return true;
      end;
      k := k + 1;
    end;
  end;
  return false;
end;

function transmitter_idle(st : State) : boolean;
begin
  return st.toggle = st.done_seen;
end;

function commit_allowed(st : State) : boolean;
begin
  if VARIANT = 5 then
    return !transmitter_idle(st);
  else
    return transmitter_idle(st);
  end;
end;

function tag_of(sequence : Sequence; result : Result) : Tag;
var t : Tag;
begin
  t.sequence := sequence;
  t.result := result;
  return t;
end;

-- the transmitter may still read the buffer
function names(st : State; buffer : Buffer) : boolean;
begin
  return (!isundefined(st.posted.buffer) & st.posted.buffer = buffer)
         | (st.transmit = TX_SEND & st.sending.buffer = buffer);
end;

startstate "power on"
begin
  undefine s;
  s.filled := 0;
  s.writing := false;
  s.released_seen := 0;
  s.released := 0;
  s.filled_seen := 0;
  s.stage := IDLE;
  s.session_open := true;
  s.opening := false;
  s.last := 0;
  s.cache_index := 0;
  s.toggle := false;
  s.done_seen := false;
  s.toggle_seen := false;
  s.done := false;
  s.transmit := TX_IDLE;
  s.rx_resets := 0;
  s.tx_resets := 0;
  s.control_resets := 0;
  s.executed := 0;
end;

-- arrival: 0 none, else the datagram that starts in this cycle
-- ether: the writer and the transmitter each take one step in this cycle
-- reset: 1 eth_rx, 2 eth_tx, 3 control
ruleset arrival : 0..KINDS * SEQUENCE_MAX; ether : boolean; synchronize : boolean; reset : 0..3 do
  rule "clock"
    (reset != 1 | s.rx_resets < RX_RESETS)
    & (reset != 2 | s.tx_resets < TX_RESETS)
    & (reset != 3 | s.control_resets < CONTROL_RESETS)
  ==>
  var o : State;
      n : State;
      d : Datagram;
      read : Datagram;
      sent : Tag;
      build : 0..1;
      hand : Slot;
  begin
    o := s;
    n := s;

    -- eth_rx writer
    if o.writing & ether then
      assert !reader_owns(o, (o.filled % SLOTS))
        "ownership: the writer overwrites a frame that the reader has not released";
      n.slots[o.filled % SLOTS][o.next_word] := o.frame;
      if o.next_word = WORDS - 1 then
        n.filled := (o.filled + 1) % POINTERS;
        n.writing := false;
        undefine n.frame;
        undefine n.next_word;
      else
        n.next_word := o.next_word + 1;
      end;
    elsif !o.writing & arrival > 0 & distance(o.released_seen, o.filled) < SLOTS then
      d.sequence := (arrival - 1) % SEQUENCE_MAX + 1;
      d.kind := ((arrival - 1) / SEQUENCE_MAX = 0 ? GOOD : ((arrival - 1) / SEQUENCE_MAX = 1 ? SPOILT : BLIND));
      n.writing := true;
      n.frame := d;
      n.next_word := 0;
    end;

    -- eth_tx transmitter
    if o.transmit = TX_SEND then
      if o.sending.buffer = 2 then
        sent := o.header_buffer;
      else
        sent := o.buffers[o.sending.buffer][o.reply_word];
      end;
      assert !isundefined(o.sending.expected.result) & !isundefined(sent.result) & sent = o.sending.expected
        "transmitter: a word that is not part of the decided reply is sent";
      if !ether then
      elsif o.reply_word = o.sending.length - 1 then
        n.transmit := TX_GAP;
        undefine n.sending;
        undefine n.reply_word;
      else
        n.reply_word := o.reply_word + 1;
      end;
    elsif o.transmit = TX_GAP then
      if ether then
        n.done := o.toggle_seen;
        n.transmit := TX_IDLE;
      end;
    elsif o.toggle_seen != o.done then
      -- slot and length are held from the toggle until done comes back
      assert !isundefined(o.posted.buffer)
        "transmitter: a reply is sent that the engine has not handed over";
      n.sending := o.posted;
      n.reply_word := 0;
      n.transmit := TX_SEND;
    end;

    -- engine
    build := 1 - o.cache_index;
    hand := o.released % SLOTS;
    switch o.stage
    case START:
      if transmitter_idle(o) | VARIANT = 8 then
        n.stage := IDLE;
      end;

    case IDLE:
      if distance(o.released, o.filled_seen) > 0 then
        n.stage := CHECK;
        n.word := 0;
        n.mixed := false;
      end;

    case CHECK:
      -- checksum pass over the frame as it sits in the buffer
      read := o.slots[hand][o.word];
      if o.word = 0 then
        n.checked := read;
      elsif isundefined(read.kind) | isundefined(o.checked.kind) | read != o.checked then
        n.mixed := true;
      end;
      if VARIANT = 3 & o.word = WORDS - 1 & !isundefined(o.checked.kind) & o.session_open
         & o.checked.sequence > o.last then
        assert !isundefined(read.kind) & read = o.checked & read.kind = GOOD
          "check: an operation executes that the checksums did not cover";
      end;
      if o.word = WORDS - 1 then
        n.stage := DECIDE;
        undefine n.word;
      else
        n.word := o.word + 1;
      end;

    case DECIDE:
      if o.mixed | o.checked.kind = SPOILT | (o.checked.kind = BLIND & VARIANT != 4) then
        -- checksum wrong or absent, dropped without a reply
        n.stage := RELEASE;
      elsif !o.session_open & o.checked.sequence = 1 then
        -- without a session, a good datagram with sequence 1 stands for an open
        n.opening := true;
        n.stage := EXECUTE;
      elsif !o.session_open then
        n.reply.buffer := 2;
        n.reply.length := 1;
        n.reply.expected := tag_of(o.checked.sequence, NO_SESSION);
        n.stage := REPLY;
      elsif o.checked.sequence = o.last then
        n.reply.buffer := o.cache_index;
        n.reply.length := REPLY_WORDS;
        n.reply.expected := o.cache_tag;
        n.stage := REPLY;
      elsif o.checked.sequence < o.last then
        n.reply.buffer := 2;
        n.reply.length := 1;
        n.reply.expected := tag_of(o.checked.sequence, STALE);
        n.stage := REPLY;
      else
        n.stage := EXECUTE;
      end;
      if n.stage != EXECUTE then
        undefine n.mixed;
      end;

    case EXECUTE:
      -- the operation word is read again and executed, its result goes into the build buffer
      read := o.slots[hand][WORDS - 1];
      assert !isundefined(read.kind) & read = o.checked & read.kind = GOOD
        "check: an operation executes that the checksums did not cover";
      if !o.opening then
        assert o.checked.sequence > o.executed
          "once: a datagram executes a second time in one session";
        n.executed := o.checked.sequence;
      end;
      n.buffers[build][0] := tag_of(o.checked.sequence, EXECUTED);
      n.buffers[build][1] := tag_of(o.checked.sequence, EXECUTED);
      undefine n.mixed;
      n.stage := COMMIT;

    case COMMIT:
      if commit_allowed(o) then
        n.last := o.checked.sequence;
        if o.opening then
          n.session_open := true;
          n.opening := false;
          n.executed := 0;
        end;
        n.cache_index := build;
        n.cache_tag := tag_of(o.checked.sequence, EXECUTED);
        n.toggle := !o.toggle;
        n.posted.buffer := build;
        n.posted.length := REPLY_WORDS;
        n.posted.expected := n.cache_tag;
        n.stage := RELEASE;
      end;

    case REPLY:
      if o.reply.buffer = 2 & VARIANT = 1 then
        n.header_buffer := o.reply.expected;
      end;
      if transmitter_idle(o) then
        if o.reply.buffer = 2 then
          n.header_buffer := o.reply.expected;
        end;
        n.toggle := !o.toggle;
        n.posted := o.reply;
        undefine n.reply;
        n.stage := RELEASE;
      end;

    case RELEASE:
      n.released := (o.released + 1) % POINTERS;
      undefine n.checked;
      n.stage := IDLE;
    end;

    -- synchronizers
    if synchronize then
      n.filled_seen := o.filled;
      n.released_seen := o.released;
      n.toggle_seen := o.toggle;
      n.done_seen := o.done;
    end;

    -- resets of one domain alone
    if reset = 1 then
      n.rx_resets := o.rx_resets + 1;
      n.writing := false;
      undefine n.frame;
      undefine n.next_word;
      if VARIANT = 2 then
        n.filled := o.released_seen;
      end;
    elsif reset = 2 then
      -- the frame in progress is cut short and sent again whole
      n.tx_resets := o.tx_resets + 1;
      n.transmit := TX_IDLE;
      undefine n.sending;
      undefine n.reply_word;
      if VARIANT = 6 then
        n.done := false;
        n.toggle_seen := false;
      end;
    elsif reset = 3 then
      -- the datagram in hand stays in the receive buffer and is handled again, without a session
      n.control_resets := o.control_resets + 1;
      n.stage := START;
      undefine n.word;
      undefine n.checked;
      undefine n.mixed;
      undefine n.reply;
      n.session_open := false;
      n.opening := false;
      n.last := 0;
      n.cache_index := 0;
      undefine n.cache_tag;
      if VARIANT = 7 then
        n.toggle := false;
        n.done_seen := false;
      end;
    end;

    -- contents that nothing will read again
    if n.toggle = n.toggle_seen & n.toggle = n.done & n.toggle = n.done_seen then
      undefine n.posted;
    end;
    for b := 0 to 1 do
      if !(b = n.cache_index & !isundefined(n.cache_tag.result)) & !(b = 1 - n.cache_index & n.stage = COMMIT)
         & !names(n, b) then
        undefine n.buffers[b];
      end;
    end;
    if !names(n, 2) then
      undefine n.header_buffer;
    end;
    for i := 0 to SLOTS - 1 do
      if !reader_owns(n, i) & !(n.writing & n.filled % SLOTS = i) then
        undefine n.slots[i];
      end;
    end;

    s := n;
  end;
end;

liveness "engine returns to idle"
  s.stage = IDLE;
