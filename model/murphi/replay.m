-- CONSTANTS

const
  RING_WORDS: 8;                    -- 1024 in the chip
  MARGIN: 2;                        -- 16 in the chip
  TICK_SPAN: 16;                    -- tick numbers and pointers wrap here
  CONTEXTS: 2;
  REPLAY_BACK: 2;                   -- start word = detection tick - 71 in the chip
  FILL_TICKS: 1;                    -- 64 in the chip
  FAULT: 0;                         -- planted faults, see run.sh

  OVERRUN_AHEAD: (FAULT = 4 ? RING_WORDS + 1 : RING_WORDS - MARGIN);
  START_BEHIND: REPLAY_BACK + 1;    -- detection tick is the newest word written

-- TYPES

type
  tick_t: 0 .. TICK_SPAN - 1;
  address_t: 0 .. RING_WORDS - 1;
  context_t: scalarset(CONTEXTS);
  fill_t: 0 .. START_BEHIND;
  advance_t: 0 .. 2;

  phase_t: enum { Free, Claimed, Landing, Ready };

  context_r: record
    phase: phase_t;
    first: boolean;                 -- first slot still to come
    pointer: tick_t;                -- oldest word the next slot needs
    start_word: tick_t;             -- tick of the word in the start-word register
    lag: tick_t;                    -- words written since the pointer's word, counted apart from the pointers
    crossed: boolean;               -- a write went ahead of the waiting start-word read
    served: boolean;                -- had a slot since the last write
    missed: boolean;                -- had no slot in the previous tick
    progressed: boolean;            -- advanced or aborted in the last step
  end;

  capture_t: enum { CaptureEmpty, CaptureStart, CaptureSlot };
  slot_t: enum { SlotIdle, SlotRequest, SlotCaptured, SlotProcess };

-- STATE

var
  tick: tick_t;                     -- next word the writer stores
  filled: fill_t;                   -- words written since reset, saturating
  ring: array [address_t] of tick_t;  -- tick of each stored word, undefined until written after reset
  write_pending: boolean;
  contexts: array [context_t] of context_r;
  capture: capture_t;               -- read capture registers at the macro pins
  capture_context: context_t;
  capture_word: tick_t;
  slot: slot_t;
  slot_context: context_t;
  slot_crossed: boolean;            -- a write went ahead of the waiting slot read
  quiet: boolean;                   -- no reset and no frame end from here on

-- HELPERS

function behind(pointer: tick_t): tick_t;
begin
  return (tick + TICK_SPAN - pointer) % TICK_SPAN;
end;

procedure clear_progress();
begin
  for c: context_t do
    contexts[c].progressed := false;
  end;
end;

procedure release(c: context_t);
begin
  contexts[c].phase := Free;
  undefine contexts[c].first;
  undefine contexts[c].pointer;
  undefine contexts[c].start_word;
  undefine contexts[c].lag;
  undefine contexts[c].crossed;
  undefine contexts[c].served;
  undefine contexts[c].missed;
end;

procedure check_word(word: tick_t);
begin
  assert !isundefined(ring[word % RING_WORDS]) "ring word read before it was written since reset";
  assert ring[word % RING_WORDS] = word "ring word read holds another tick's data";
end;

-- The capture registers hold a read for one cycle only, so every port
-- cycle first hands the previous cycle's data to its requester.
procedure deliver();
begin
  if capture = CaptureStart then
    alias k: contexts[capture_context] do
      assert k.phase = Landing "start word lands on a context that does not wait for it";
      k.start_word := capture_word;
      k.phase := Ready;
      k.served := false;
      k.missed := false;
    end;
  elsif capture = CaptureSlot then
    assert slot = SlotCaptured & slot_context = capture_context "ring data returns to a slot that did not ask for it";
    slot := SlotProcess;
  end;
  capture := CaptureEmpty;
  undefine capture_context;
  undefine capture_word;
end;

procedure reset_all();
begin
  tick := 0;
  filled := 0;
  for a: address_t do
    undefine ring[a];
  end;
  write_pending := false;
  for c: context_t do
    release(c);
    contexts[c].progressed := false;
  end;
  capture := CaptureEmpty;
  undefine capture_context;
  undefine capture_word;
  slot := SlotIdle;
  undefine slot_context;
  undefine slot_crossed;
end;

startstate "power up"
begin
  reset_all();
  quiet := false;
end;

-- WRITER

-- A slot and a start-word read each take less than a tick, and the
-- demodulator gives every ready context a slot at least every other tick.
rule "writer has a word"
  !write_pending
  & !(slot = SlotRequest & slot_crossed)
  & (forall c: context_t do !(contexts[c].phase = Claimed & contexts[c].crossed) end)
  & (forall c: context_t do !(contexts[c].phase = Ready & contexts[c].missed & !contexts[c].served) end)
==>
begin
  clear_progress();
  write_pending := true;
end;

-- RING PORT

rule "ring cycle: write"
  write_pending
==>
begin
  clear_progress();
  deliver();
  for c: context_t do
    if contexts[c].phase = Claimed then
      cover "writer wins the port over a start-word read" true;
    end;
  end;
  ring[tick % RING_WORDS] := tick;
  tick := (tick + 1) % TICK_SPAN;
  if filled < START_BEHIND then
    filled := filled + 1;
  end;
  write_pending := false;
  if slot = SlotRequest then
    cover "writer wins the port over a slot read" true;
    slot_crossed := true;
  end;
  for c: context_t do
    alias k: contexts[c] do
      if k.phase != Free & k.lag < TICK_SPAN - 1 then
        k.lag := k.lag + 1;
      end;
      if k.phase = Claimed then
        k.crossed := true;
      end;
      if k.phase = Ready then
        k.missed := !k.served;
        k.served := false;
      end;
    end;
  end;
end;

ruleset c: context_t do
  rule "ring cycle: start-word read"
    !write_pending & contexts[c].phase = Claimed
  ==>
  begin
    clear_progress();
    deliver();
    if slot = SlotRequest then
      cover "start-word read wins the port over a slot" true;
    end;
    check_word(contexts[c].pointer);
    capture := CaptureStart;
    capture_context := c;
    capture_word := ring[contexts[c].pointer % RING_WORDS];
    contexts[c].phase := Landing;
    undefine contexts[c].crossed;
  end;
end;

rule "ring cycle: slot read"
  !write_pending
  & slot = SlotRequest
  & (forall c: context_t do contexts[c].phase != Claimed end)
==>
begin
  clear_progress();
  deliver();
  alias k: contexts[slot_context] do
    if !k.first then
      check_word(k.pointer);
    end;
    check_word((k.pointer + 1) % TICK_SPAN);
  end;
  capture := CaptureSlot;
  capture_context := slot_context;
  slot := SlotCaptured;
  undefine slot_crossed;
end;

rule "ring cycle: no request"
  capture != CaptureEmpty
  & !write_pending
  & slot != SlotRequest
  & (forall c: context_t do contexts[c].phase != Claimed end)
==>
begin
  clear_progress();
  deliver();
end;

-- CLAIM

ruleset c: context_t do
  rule "claim"
    contexts[c].phase = Free & filled >= FILL_TICKS
  ==>
  var
    back: tick_t;
  begin
    clear_progress();
    back := START_BEHIND;
    if FAULT = 2 then
      if tick < START_BEHIND then
        back := tick;
      end;
    elsif FAULT != 1 then
      if filled < START_BEHIND then
        back := filled;
      end;
    end;

    -- Starting early reads unwritten words, which check_word catches.
    assert back >= filled "replay starts later than the clamped start word";
    if back < START_BEHIND then
      cover "replay start clamped after reset" true;
    end;

    alias k: contexts[c] do
      k.phase := Claimed;
      k.first := true;
      k.pointer := (tick + TICK_SPAN - back) % TICK_SPAN;
      k.lag := back;
      k.crossed := false;
    end;
  end;
end;

-- DEMODULATOR

ruleset c: context_t do
  rule "slot begins"
    slot = SlotIdle
    & (FAULT = 3 ? contexts[c].phase != Free : contexts[c].phase = Ready)
  ==>
  var
    ahead: tick_t;
  begin
    clear_progress();
    alias k: contexts[c] do
      k.served := true;
      ahead := behind(k.pointer);
      assert (ahead >= OVERRUN_AHEAD) = (k.lag >= OVERRUN_AHEAD) "overrun flag differs from the margin rule";

      if ahead >= OVERRUN_AHEAD then
        cover "overrun abort" true;
        k.progressed := true;
        release(c);
      elsif ahead < 2 then
        cover "context waits for the writer" true;
      else
        if k.first then
          assert !isundefined(k.start_word) "first slot runs before its start word landed";
          assert k.start_word = k.pointer "start-word register holds another word";
        end;
        slot := SlotRequest;
        slot_context := c;
        slot_crossed := false;
      end;
    end;
  end;
end;

-- The timing loop moves the window by one raw sample at a time, so a
-- slot advances its pointer by 0, 1 or 2 words.
ruleset a: advance_t do
  rule "slot ends"
    slot = SlotProcess
  ==>
  begin
    clear_progress();
    alias k: contexts[slot_context] do
      k.pointer := (k.pointer + a) % TICK_SPAN;
      k.lag := k.lag - a;
      k.first := false;
      if a > 0 then
        k.progressed := true;
      end;
    end;
    slot := SlotIdle;
    undefine slot_context;
  end;
end;

ruleset c: context_t do
  rule "frame ends"
    !quiet
    & contexts[c].phase = Ready
    & (slot = SlotIdle | slot_context != c)
  ==>
  begin
    clear_progress();
    release(c);
  end;
end;

-- RESET

rule "reset"
  !quiet
==>
begin
  reset_all();
end;

rule "no more resets or frame ends"
  !quiet
==>
begin
  clear_progress();
  quiet := true;
end;

-- PROPERTIES

ruleset c: context_t do
  liveness "a live context advances or aborts"
    !quiet | contexts[c].phase = Free | contexts[c].progressed;
end;
