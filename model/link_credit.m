-- SIZES
const
  FRAMES: 4;
  EXCHANGES: 3;
  WORDS: 3;
  FAULTS: 3;                                -- resets and framing aborts of one chip, at most
  WIRE: 4;                                  -- words or credit pulses in flight, at most
  CREDITS: 6;                               -- transmit credit counter, at most

  -- After a link error or a core reset, software resets every engine together and sets RUN again only
  -- once all are out of reset. With GUARDED false a chip that was reset or aborted carries on alone,
  -- which the verifier must reject (a word of one frame is written into another).
  GUARDED: true;

-- Words and credits carry the frame and exchange they were made for. The link has no such field; the
-- tags are there only for the assertion on received words.
type
  frame_t: 0..FRAMES;
  exchange_t: 0..EXCHANGES;
  words_t: 0..WORDS;
  mode_t: enum { IDLE, RUN, RESET };
  software_t: enum { NORMAL, FAULT, RESETTING };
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
  chip_t: 0..1;                             -- 0 sends on the link, 1 receives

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

  -- SOFTWARE
  run: array [chip_t] of boolean;           -- CTRL.RUN
  software: software_t;
  faults: 0..FAULTS;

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

-- In core reset the credit counter is cleared and nothing is sent or granted.
procedure enter_reset(c: chip_t);
begin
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

-- A fault stops every engine from starting another frame until the machine has been reset together.
procedure fault();
begin
  if GUARDED & software = NORMAL then
    software := FAULT;
  end;
end;

function after(f: frame_t): frame_t;
begin
  if f < FRAMES then
    return f + 1;
  end;
  return FRAMES;
end;

function larger(a: frame_t; b: frame_t): frame_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

-- A word or a timeout out of order is allowed only between a fault and the end of the recovery.
function excused(): boolean;
begin
  if GUARDED then
    return software != NORMAL;
  end;
  return faults > 0;
end;

-- GUARDS
-- The watchdog may only fire when nothing else can move, so a timeout outside a fault is a deadlock of
-- the protocol.

function may_start(c: chip_t): boolean;
begin
  return !GUARDED | (run[c] & software = NORMAL);
end;

function sender_can_start(): boolean;
begin
  return s_mode = IDLE & s_frame < FRAMES & may_start(0);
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
  return r_mode = IDLE & r_frame < FRAMES & may_start(1);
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
    assert excused() "unexpected word outside a fault";
    if r_mode = RUN then
      receiver_idle(after(r_frame));
      fault();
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

-- FAULTS
-- Either chip may be reset on its own at any time. Unguarded, it comes out of reset idle and carries on
-- with the frame it was in or the next one. Guarded, CTRL.RUN is cleared by the reset. A framing error
-- aborts the frame of one chip at any time, and the sender keeps its credits across the abort.

ruleset c: chip_t do
  rule "a chip aborts its frame"
    faults < FAULTS & ((c = 0 & s_mode = RUN) | (c = 1 & r_mode = RUN))
  ==>
  begin
    faults := faults + 1;
    if c = 0 then
      sender_idle(after(s_frame));
    else
      receiver_idle(after(r_frame));
    end;
    fault();
  end;

  rule "a chip is reset on its own"
    faults < FAULTS & (c = 0 -> s_mode != RESET) & (c = 1 -> r_mode != RESET)
  ==>
  begin
    faults := faults + 1;
    enter_reset(c);
    if GUARDED then
      run[c] := false;
    end;
    fault();
  end;

  ruleset lost: 0..1 do
    rule "a chip leaves reset"
      ((c = 0 & s_mode = RESET) | (c = 1 & r_mode = RESET))
      & (!GUARDED | software != RESETTING | (word_count = 0 & credit_count = 0))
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
  assert excused() "link timeout outside a fault";
  sender_idle(after(s_frame));
  fault();
end;

rule "watchdog aborts the receiver"
  stuck() & r_mode = RUN
==>
begin
  assert excused() "link timeout outside a fault";
  receiver_idle(after(r_frame));
  fault();
end;

-- RECOVERY
-- Software resets both chips in one step and holds them in reset until nothing is left on the wires
-- (a reset lasts far longer than the flight time of a link). Once both are out of reset it sets RUN on
-- both, and both take the same frame next: the one the later chip was in, or the one after it.

rule "software resets every chip"
  GUARDED & software = FAULT
==>
begin
  enter_reset(0);
  enter_reset(1);
  run[0] := false;
  run[1] := false;
  software := RESETTING;
end;

ruleset lost: 0..1 do
  rule "software sets RUN on every chip"
    GUARDED & software = RESETTING & s_mode != RESET & r_mode != RESET
  ==>
  var next: frame_t;
  begin
    next := larger(s_frame, r_frame);
    if lost = 1 then
      next := after(next);
    end;
    s_frame := next;
    r_frame := next;
    run[0] := true;
    run[1] := true;
    software := NORMAL;
  end;
end;

rule "both chips are done"
  s_mode = IDLE & r_mode = IDLE & s_frame = FRAMES & r_frame = FRAMES & word_count = 0 & credit_count = 0
==>
begin
end;

startstate
begin
  faults := 0;
  software := NORMAL;
  run[0] := true;
  run[1] := true;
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
