-- CONSTANTS

const
  RING_WORDS: 8;                    -- 1024 in the chip
  MARGIN: 2;                        -- 16 in the chip
  TICK_SPAN: 16;                    -- tick numbers wrap here, 2^32 in the chip
  CONTEXTS: 3;                      -- 8 in the chip
  START_LEAD: 2;                    -- 71 in the chip
  FILL_WORDS: 1;                    -- 64 in the chip
  FAULT: 0;                         -- planted faults, see run.sh

  OVERRUN_DISTANCE: RING_WORDS - MARGIN;
  LAG_TOP: RING_WORDS + 2;

-- TYPES

type
  tick_t: 0 .. TICK_SPAN - 1;
  address_t: 0 .. RING_WORDS - 1;
  context_t: scalarset(CONTEXTS);
  written_t: 0 .. START_LEAD + 1;   -- ticks_written, saturating
  lag_t: 0 .. LAG_TOP;

  phase_t: enum { Free, Claimed, Clamped, Ready, Committing };
  slot_t: enum { SlotIdle, SlotRequest, SlotGranted, SlotProcess };
  outcome_t: enum { GoOn, Complete, Fail };

  context_r: record
    phase: phase_t;
    start: tick_t;                  -- unclamped start, detection tick - START_LEAD
    clamp: boolean;
    pointer: address_t;             -- read pointer, modulo the ring as in the chip
    word: tick_t;                   -- ghost, tick the pointer must address
    lag: lag_t;                     -- ghost, words written since that tick, saturating
    crossed: boolean;               -- a write went by between claim and ready
    served: boolean;                -- had a slot since the last write
    missed: boolean;                -- had no slot in the previous tick
    progressed: boolean;            -- advanced, aborted or ended in the last step
  end;

-- STATE

var
  tick: tick_t;                     -- words written since reset, so the next word's tick
  written: written_t;
  ring: array [address_t] of tick_t;  -- ghost, tick of each stored word, undefined until written after reset
  write_pending: boolean;
  contexts: array [context_t] of context_r;
  candidate: context_t;             -- held by the scan, undefined when none
  candidate_crossed: boolean;
  slot: slot_t;
  slot_context: context_t;
  slot_crossed: boolean;            -- a write went by during the slot
  paused: boolean;                  -- CONTROL bit PAUSE
  quiet: boolean;                   -- no reset and no pause from here on

-- HELPERS

-- d of the demodulator, with tick_count = tick - 1
function distance(c: context_t): address_t;
begin
  return (tick + 2 * RING_WORDS - 1 - contexts[c].pointer) % RING_WORDS;
end;

function eligible(c: context_t): boolean;
begin
  alias k: contexts[c] do
    return k.phase = Ready
      & (slot = SlotIdle | slot_context != c)
      & distance(c) != 0
      & (FAULT = 5 | distance(c) != RING_WORDS - 1);
  end;
end;

-- d = RING_WORDS - 1 is a pointer one word ahead of the writer, not an overrun
function overrun(c: context_t): boolean;
begin
  return distance(c) >= OVERRUN_DISTANCE & distance(c) != RING_WORDS - 1;
end;

function in_slot(c: context_t): boolean;
begin
  return slot != SlotIdle & slot_context = c;
end;

function is_candidate(c: context_t): boolean;
begin
  return !isundefined(candidate) & candidate = c;
end;

procedure clear_progress();
begin
  for c: context_t do
    contexts[c].progressed := false;
  end;
end;

procedure release(c: context_t);
begin
  undefine contexts[c];
  contexts[c].phase := Free;
  contexts[c].progressed := true;
  if is_candidate(c) then
    undefine candidate;
    undefine candidate_crossed;
  end;
end;

procedure check_word(address: address_t; word: tick_t);
begin
  assert !isundefined(ring[address]) "ring word read before it was written since reset";
  assert ring[address] = word "ring word read holds another tick's data";
end;

procedure reset_all();
begin
  tick := 0;
  written := 0;
  for a: address_t do
    undefine ring[a];
  end;
  write_pending := false;
  for c: context_t do
    undefine contexts[c];
    contexts[c].phase := Free;
    contexts[c].progressed := false;
  end;
  undefine candidate;
  undefine candidate_crossed;
  slot := SlotIdle;
  undefine slot_context;
  undefine slot_crossed;
  paused := false;
end;

startstate "power up"
begin
  reset_all();
  quiet := false;
end;

-- WRITER

-- A slot lasts less than a tick, a claim reaches ready within 5 cycles, the
-- scan visits every context within 8 cycles, and while not paused every
-- eligible context gets a slot at least every other tick.
rule "writer has a word"
  !write_pending
  & !(slot != SlotIdle & slot_crossed)
  & !(!isundefined(candidate) & candidate_crossed & !paused)
  & (forall c: context_t do
       !((contexts[c].phase = Claimed | contexts[c].phase = Clamped) & contexts[c].crossed)
     end)
  & (forall c: context_t do
       !(!paused & eligible(c) & contexts[c].missed & !contexts[c].served)
     end)
  & (FAULT = 3 | forall c: context_t do
       !(contexts[c].phase = Ready & !in_slot(c) & overrun(c))
     end)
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
  ring[tick % RING_WORDS] := tick;
  tick := (tick + 1) % TICK_SPAN;
  if written < START_LEAD + 1 then
    written := written + 1;
  end;
  write_pending := false;
  if slot != SlotIdle then
    slot_crossed := true;
  end;
  if !isundefined(candidate) & !paused then
    candidate_crossed := true;
  end;
  for c: context_t do
    alias k: contexts[c] do
      if k.phase != Free & k.phase != Committing & k.lag < LAG_TOP then
        k.lag := k.lag + 1;
      end;
      if k.phase = Claimed | k.phase = Clamped then
        k.crossed := true;
      end;
      if k.phase = Ready then
        k.missed := !k.served;
        k.served := false;
      end;
    end;
  end;
end;

rule "ring cycle: slot read"
  !write_pending & slot = SlotRequest
==>
begin
  clear_progress();
  if slot_crossed then
    cover "writer takes the port from a slot read" true;
  end;
  alias k: contexts[slot_context] do
    check_word(k.pointer, k.word);
    check_word((k.pointer + 1) % RING_WORDS, (k.word + 1) % TICK_SPAN);
    assert k.lag >= 2 "ring word read before it was written";
    assert k.lag <= RING_WORDS "ring word read after the writer replaced it";
  end;
  slot := SlotGranted;
end;

-- dm_valid two cycles after the grant
rule "ring data returns"
  slot = SlotGranted
==>
begin
  clear_progress();
  slot := SlotProcess;
end;

-- SCHEDULER

-- S1 to S3 of a claim. The clamp is decided with the same ticks_written as
-- the detection tick, because a word can complete before S4.
ruleset c: context_t do
  rule "claim"
    contexts[c].phase = Free & written >= FILL_WORDS
  ==>
  var
    detection: tick_t;
  begin
    clear_progress();
    detection := (tick + TICK_SPAN - 1) % TICK_SPAN;
    alias k: contexts[c] do
      k.phase := Claimed;
      k.start := (detection + TICK_SPAN - START_LEAD) % TICK_SPAN;
      if written <= START_LEAD then
        k.word := 0;
        cover "replay start clamped after reset" true;
      else
        k.word := k.start;
      end;
      if FAULT != 1 & FAULT != 2 then
        k.clamp := written <= START_LEAD;
      end;
      k.pointer := k.start % RING_WORDS;
      k.lag := (tick + TICK_SPAN - k.word) % TICK_SPAN;
      k.crossed := false;
    end;
  end;
end;

-- S4 fixes ctx_start, and the demodulator's pointer copies it a cycle later.
ruleset c: context_t do
  rule "claim S4"
    contexts[c].phase = Claimed
  ==>
  begin
    clear_progress();
    alias k: contexts[c] do
      if FAULT = 1 then
        k.clamp := false;
      elsif FAULT = 2 then
        k.clamp := written <= START_LEAD;
      end;
      if FAULT = 4 then
        k.phase := Ready;
        k.served := false;
        k.missed := false;
        undefine k.crossed;
      else
        k.phase := Clamped;
      end;
    end;
  end;
end;

ruleset c: context_t do
  rule "claim ready"
    contexts[c].phase = Clamped
  ==>
  begin
    clear_progress();
    alias k: contexts[c] do
      if k.clamp then
        k.pointer := 0;
      else
        k.pointer := k.start % RING_WORDS;
      end;
      undefine k.start;
      undefine k.clamp;
      k.phase := Ready;
      k.served := false;
      k.missed := false;
      undefine k.crossed;
    end;
  end;
end;

-- DEMODULATOR

ruleset c: context_t do
  rule "scan holds a candidate"
    isundefined(candidate) & eligible(c) & (FAULT = 3 | !paused)
    & (FAULT = 3 | !overrun(c))
  ==>
  begin
    clear_progress();
    candidate := c;
    candidate_crossed := false;
  end;
end;

-- The scan tests overrun on every context it visits, paused or not, because
-- the pointer is kept modulo the ring and a slot start after a long pause
-- would see the distance wrapped.
ruleset c: context_t do
  rule "scan finds an overrun"
    FAULT != 3
    & contexts[c].phase = Ready & !in_slot(c) & overrun(c)
  ==>
  begin
    clear_progress();
    assert contexts[c].lag >= OVERRUN_DISTANCE + 1 "overrun flag differs from the margin rule";
    cover "scan aborts an overrun" true;
    if paused then
      cover "scan aborts an overrun during a pause" true;
    end;
    release(c);
  end;
end;

rule "slot starts"
  slot = SlotIdle & !isundefined(candidate) & !paused
==>
var
  c: context_t;
begin
  clear_progress();
  c := candidate;
  undefine candidate;
  undefine candidate_crossed;
  alias k: contexts[c] do
    assert k.phase = Ready "slot starts for a context that is not ready";
    k.served := true;
    assert (distance(c) >= OVERRUN_DISTANCE) = (k.lag >= OVERRUN_DISTANCE + 1)
           "overrun flag differs from the margin rule";
    if distance(c) >= OVERRUN_DISTANCE then
      cover "slot start aborts an overrun" true;
      release(c);
    else
      slot := SlotRequest;
      slot_context := c;
      slot_crossed := false;
    end;
  end;
end;

ruleset outcome: outcome_t do
  rule "slot ends"
    slot = SlotProcess
  ==>
  begin
    clear_progress();
    alias k: contexts[slot_context] do
      k.pointer := (k.pointer + 2) % RING_WORDS;
      k.word := (k.word + 2) % TICK_SPAN;
      k.lag := k.lag - 2;
      k.progressed := true;
      if outcome = Complete then
        k.phase := Committing;
        undefine k.pointer;
        undefine k.word;
        undefine k.lag;
        undefine k.served;
        undefine k.missed;
      end;
    end;
    if outcome = Fail then
      release(slot_context);
    end;
    slot := SlotIdle;
    undefine slot_context;
    undefine slot_crossed;
  end;
end;

ruleset c: context_t do
  rule "commit done"
    contexts[c].phase = Committing
  ==>
  begin
    clear_progress();
    release(c);
  end;
end;

-- HOST AND RESET

rule "pause"
  !quiet & !paused
==>
begin
  clear_progress();
  paused := true;
  if FAULT != 3 then
    undefine candidate;
    undefine candidate_crossed;
  end;
end;

rule "resume"
  paused
==>
begin
  clear_progress();
  paused := false;
  if !isundefined(candidate) then
    candidate_crossed := false;
  end;
end;

rule "reset"
  !quiet
==>
begin
  reset_all();
end;

rule "no more resets or pauses"
  !quiet & !paused
==>
begin
  clear_progress();
  quiet := true;
end;

-- PROPERTIES

ruleset c: context_t do
  liveness "a live context advances, aborts or ends"
    !quiet | contexts[c].phase = Free | contexts[c].progressed;
end;
