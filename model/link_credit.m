-- SIZES
const
  FRAMES: 3;
  EXCHANGES: 2;
  WORDS: 2;
  RESETS: 1;
  WIRE: 4;                                  -- words or credit pulses in flight, at most
  CREDITS: 6;                               -- transmit credit counter, at most

-- Words and credits carry the frame and exchange they were made for. The link has no such field; the
-- tags are there only for the assertion on received words.
type
  frame_t: 0..FRAMES;
  exchange_t: 0..EXCHANGES;
  words_t: 0..WORDS;
  mode_t: enum { IDLE, RUN, RESET };
  tag_t: record
    frame: frame_t;
    exchange: exchange_t;
  end;
  word_t: record
    data: tag_t;                            -- exchange the sender sent the word for
    credit: tag_t;                          -- reservation the word used
  end;
  wire_index_t: 0..WIRE - 1;
  wire_count_t: 0..WIRE;
  credit_index_t: 0..CREDITS - 1;
  credit_count_t: 0..CREDITS;

var
  -- SENDER
  s_mode: mode_t;
  s_frame: frame_t;
  s_exchange: exchange_t;
  s_left: words_t;                          -- words still to send in the open exchange
  s_credits: array [credit_index_t] of tag_t;
  s_credit_count: credit_count_t;

  -- RECEIVER
  r_mode: mode_t;
  r_frame: frame_t;
  r_exchange: exchange_t;
  r_grants: words_t;                        -- credits still to grant in the open exchange
  r_outstanding: words_t;                   -- credits granted and not yet used
  r_received: words_t;

  -- WIRES
  words: array [wire_index_t] of word_t;
  word_count: wire_count_t;
  credits: array [wire_index_t] of tag_t;
  credit_count: wire_count_t;

  resets: 0..RESETS;

-- QUEUES

procedure push_word(w: word_t);
begin
  words[word_count] := w;
  word_count := word_count + 1;
end;

procedure pop_word();
begin
  for i: wire_index_t do
    if i < word_count - 1 then
      words[i] := words[i + 1];
    end;
  end;
  word_count := word_count - 1;
  undefine words[word_count];
end;

procedure push_credit(t: tag_t);
begin
  credits[credit_count] := t;
  credit_count := credit_count + 1;
end;

procedure pop_credit();
begin
  for i: wire_index_t do
    if i < credit_count - 1 then
      credits[i] := credits[i + 1];
    end;
  end;
  credit_count := credit_count - 1;
  undefine credits[credit_count];
end;

procedure take_credit();
begin
  for i: credit_index_t do
    if i < s_credit_count - 1 then
      s_credits[i] := s_credits[i + 1];
    end;
  end;
  s_credit_count := s_credit_count - 1;
  undefine s_credits[s_credit_count];
end;

-- CHIP STATE CHANGES

procedure sender_idle(next: frame_t);
begin
  s_mode := IDLE;
  s_frame := next;
  undefine s_exchange;
  undefine s_left;
end;

procedure receiver_idle(next: frame_t);
begin
  r_mode := IDLE;
  r_frame := next;
  undefine r_exchange;
  undefine r_grants;
  undefine r_outstanding;
  undefine r_received;
end;

procedure sender_open(e: exchange_t);
begin
  s_exchange := e;
  s_left := WORDS;
end;

procedure receiver_open(e: exchange_t);
begin
  r_exchange := e;
  r_grants := WORDS;
  r_outstanding := 0;
  r_received := 0;
end;

function after(f: frame_t): frame_t;
begin
  if f < FRAMES then
    return f + 1;
  end;
  return FRAMES;
end;

-- GUARDS
-- The watchdog may only fire when nothing else can move, so a timeout in a run without a reset
-- is a deadlock of the protocol.

function sender_can_start(): boolean;
begin
  return s_mode = IDLE & s_frame < FRAMES;
end;

function sender_can_send(): boolean;
begin
  return s_mode = RUN & s_left > 0 & s_credit_count > 0 & word_count < WIRE;
end;

function sender_can_close(): boolean;
begin
  return s_mode = RUN & s_left = 0;
end;

function receiver_can_start(): boolean;
begin
  return r_mode = IDLE & r_frame < FRAMES;
end;

function receiver_can_grant(): boolean;
begin
  return r_mode = RUN & r_grants > 0 & credit_count < WIRE;
end;

function receiver_can_close(): boolean;
begin
  return r_mode = RUN & r_received = WORDS;
end;

function stuck(): boolean;
begin
  return !(sender_can_start() | sender_can_send() | sender_can_close() | receiver_can_start()
           | receiver_can_grant() | receiver_can_close() | word_count > 0 | credit_count > 0
           | s_mode = RESET | r_mode = RESET);
end;

-- SENDER

rule "sender starts a frame"
  sender_can_start()
==>
begin
  s_mode := RUN;
  sender_open(0);
end;

rule "sender transmits a word"
  sender_can_send()
==>
var w: word_t;
begin
  w.data.frame := s_frame;
  w.data.exchange := s_exchange;
  w.credit := s_credits[0];
  take_credit();
  push_word(w);
  s_left := s_left - 1;
end;

rule "sender ends its exchange"
  sender_can_close()
==>
begin
  if s_exchange + 1 < EXCHANGES then
    sender_open(s_exchange + 1);
  else
    sender_idle(after(s_frame));
  end;
end;

-- RECEIVER

rule "receiver starts a frame"
  receiver_can_start()
==>
begin
  r_mode := RUN;
  receiver_open(0);
end;

rule "receiver grants a credit"
  receiver_can_grant()
==>
var t: tag_t;
begin
  t.frame := r_frame;
  t.exchange := r_exchange;
  push_credit(t);
  r_grants := r_grants - 1;
  r_outstanding := r_outstanding + 1;
end;

rule "receiver ends its exchange"
  receiver_can_close()
==>
begin
  if r_exchange + 1 < EXCHANGES then
    receiver_open(r_exchange + 1);
  else
    receiver_idle(after(r_frame));
  end;
end;

-- WIRES

rule "a word arrives"
  word_count > 0
==>
var w: word_t;
begin
  w := words[0];
  pop_word();
  if r_mode = RESET then
    -- dropped in reset
  elsif r_mode = RUN & r_outstanding > 0 then
    assert w.data.frame = r_frame & w.data.exchange = r_exchange "word written without its reservation";
    r_outstanding := r_outstanding - 1;
    r_received := r_received + 1;
  else
    assert resets > 0 "unexpected word without a reset";
    if r_mode = RUN then
      receiver_idle(after(r_frame));
    end;
  end;
end;

rule "a credit arrives"
  credit_count > 0
==>
begin
  if s_mode != RESET then
    assert s_credit_count < CREDITS "credit counter overflow";
    s_credits[s_credit_count] := credits[0];
    s_credit_count := s_credit_count + 1;
  end;
  pop_credit();
end;

-- RESET AND WATCHDOG

ruleset c: 0..1 do
  rule "a chip enters reset"
    resets < RESETS & (c = 0 -> s_mode != RESET) & (c = 1 -> r_mode != RESET)
  ==>
  begin
    resets := resets + 1;
    if c = 0 then
      s_mode := RESET;
      undefine s_exchange;
      undefine s_left;
      for i: credit_index_t do
        undefine s_credits[i];
      end;
      s_credit_count := 0;
    else
      r_mode := RESET;
      undefine r_exchange;
      undefine r_grants;
      undefine r_outstanding;
      undefine r_received;
    end;
  end;

  -- the chip comes out of reset idle; the frame it was in may be lost or taken again
  ruleset lost: 0..1 do
    rule "a chip leaves reset"
      (c = 0 & s_mode = RESET) | (c = 1 & r_mode = RESET)
    ==>
    begin
      if c = 0 then
        sender_idle(lost = 1 ? after(s_frame) : s_frame);
      else
        receiver_idle(lost = 1 ? after(r_frame) : r_frame);
      end;
    end;
  end;
end;

rule "watchdog aborts the sender"
  stuck() & s_mode = RUN
==>
begin
  assert resets > 0 "link timeout without a reset";
  sender_idle(after(s_frame));
end;

rule "watchdog aborts the receiver"
  stuck() & r_mode = RUN
==>
begin
  assert resets > 0 "link timeout without a reset";
  receiver_idle(after(r_frame));
end;

rule "both chips are done"
  s_mode = IDLE & r_mode = IDLE & s_frame = FRAMES & r_frame = FRAMES & word_count = 0 & credit_count = 0
==>
begin
end;

startstate
begin
  resets := 0;
  for i: credit_index_t do
    undefine s_credits[i];
  end;
  s_credit_count := 0;
  sender_idle(0);
  receiver_idle(0);
  for i: wire_index_t do
    undefine words[i];
    undefine credits[i];
  end;
  word_count := 0;
  credit_count := 0;
end;
