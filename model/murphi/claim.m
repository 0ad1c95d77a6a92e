-- CONSTANTS

const
  CONTEXTS: 2;                      -- 8 in the chip
  WINDOW: 1;                        -- ticks, 40 in the chip
  BIN_REACH: 2;
  BIN_SPREAD: 1;                    -- bins one source is seen in
  WRITER_GAP: 3;                    -- cycles between writer accesses at least, 572 in the chip
  FILL_TICKS: 1;                    -- 64 in the chip
  FAULT: 0;                         -- planted faults, see run.sh

  AGE_TOP: WINDOW + 2;              -- ages saturate here, outside every window compare
  NO_CONTEXT: CONTEXTS;

-- TYPES

type
  context_t: 0 .. CONTEXTS - 1;
  match_t: 0 .. CONTEXTS;           -- NO_CONTEXT when nothing matched
  source_t: 0 .. 1;
  generation_t: 0 .. 1;
  frame_t: 0 .. 3;                  -- source * 2 + generation
  bin_t: 0 .. 5;                    -- source 0 sends from bin 0 up, source 1 from bin 4 up
  age_t: 0 .. AGE_TOP;
  level_t: 1 .. 2;
  gap_t: 0 .. WRITER_GAP - 1;
  fill_t: 0 .. FILL_TICKS;
  input_t: 0 .. 2;                  -- source of this cycle's detection, 2 for none
  offset_t: 0 .. BIN_SPREAD - 1;

  flight_t: enum { FlightNone, FlightS4, FlightS5 };
  action_t: enum { ActClaim, ActUpdate, ActDrop };

  tag_r: record
    valid: boolean;
    ready: boolean;
    bin: bin_t;
    age: age_t;                     -- ticks since first_tick
    level: level_t;
    owner: frame_t;                 -- ghost
    landed: boolean;                -- ghost, start word is in the register
  end;

  stage_r: record
    full: boolean;
    frame: frame_t;                 -- ghost
    bin: bin_t;
    level: level_t;
    lag: age_t;                     -- ticks since the detection's tick
    tag_match: match_t;             -- from S2
    flight_match: flight_t;         -- from S2, where the matched claim is when this one is in S3
    stronger: boolean;              -- from S2, used only when FAULT = 6
    action: action_t;               -- from S3
    context: context_t;             -- from S3
  end;

  source_r: record
    generation: generation_t;
    age: age_t;                     -- ticks since the frame's first detection
  end;

-- STATE

var
  tags: array [context_t] of tag_r;
  s2: stage_r;                      -- registered by the detection arbiter in S1
  s3: stage_r;
  s4: stage_r;
  s5: stage_r;
  s6: stage_r;
  s7: stage_r;                      -- start word in the pin capture register
  since_write: gap_t;
  fill: fill_t;
  sources: array [source_t] of source_r;

-- HELPERS

procedure empty(var stage: stage_r);
begin
  undefine stage;
  stage.full := false;
end;

procedure strip(var stage: stage_r);
var
  context: context_t;
begin
  if stage.full then
    context := stage.context;
    undefine stage;
    stage.full := true;
    stage.context := context;
  end;
end;

procedure free_tag(k: context_t);
begin
  undefine tags[k];
  tags[k].valid := false;
  tags[k].ready := false;
  tags[k].landed := false;
end;

function distance(a: bin_t; b: bin_t): bin_t;
begin
  if a > b then
    return a - b;
  else
    return b - a;
  end;
end;

function in_window(first_age: age_t; lag: age_t): boolean;
begin
  assert first_age >= lag "detections arrive out of tick order";
  return first_age - lag <= WINDOW;
end;

function servable(k: context_t): boolean;
begin
  if FAULT = 3 then
    return tags[k].valid;
  else
    return tags[k].ready;
  end;
end;

function frame_held(frame: frame_t): boolean;
begin
  return exists k: context_t do tags[k].valid & tags[k].owner = frame end;
end;

-- A source starts a new frame only after its previous frame's detections
-- have all left the window, because a frame lasts far longer on air. The
-- ghost frame number is reused only once nothing refers to it.
function may_detect(source: source_t): boolean;
var
  upcoming: frame_t;
begin
  alias src: sources[source] do
    if src.age <= WINDOW then
      return true;
    end;
    upcoming := source * 2 + 1 - src.generation;
    return src.age = AGE_TOP
      & !(exists k: context_t do !isundefined(tags[k].owner) & tags[k].owner = upcoming end)
      & !(s2.full & s2.frame = upcoming)
      & !(s3.full & s3.frame = upcoming);
  end;
end;

procedure reset_all();
begin
  for k: context_t do
    free_tag(k);
  end;
  empty(s2);
  empty(s3);
  empty(s4);
  empty(s5);
  empty(s6);
  empty(s7);
  since_write := WRITER_GAP - 1;
  fill := 0;
end;

startstate "power up"
begin
  reset_all();
  for s: source_t do
    sources[s].generation := 0;
    sources[s].age := AGE_TOP;
  end;
end;

-- CLOCK

-- One firing is one clock cycle.
ruleset input: input_t; offset: offset_t; level: level_t; write: boolean; release: match_t do
  rule "cycle"
    (write -> since_write = WRITER_GAP - 1)
    & (release != NO_CONTEXT -> tags[release].ready)
    & (input = 2 -> offset = 0 & level = 1)
    & (input != 2 -> fill = FILL_TICKS & may_detect(input))
    & (input != 2 & FAULT != 5 -> !(s5.full & write))
  ==>
  var
    stall: boolean;
    held: boolean;
    source: source_t;
    hit: match_t;
    flight: flight_t;
    stronger: boolean;
    target: match_t;
    free: match_t;
    next2: stage_r;
    next3: stage_r;
    next4: stage_r;
    next5: stage_r;
    next6: stage_r;
    next7: stage_r;
  begin
    held := s5.full & write;
    stall := held & FAULT != 5;
    if held then
      cover "writer holds a start-word read in S5" true;
      if s4.full & s4.action = ActClaim then
        cover "claim waits in S4 behind a held S5" true;
      end;
    end;

    -- S1 detection arbiter
    empty(next2);
    if input != 2 then
      source := input;
      alias src: sources[source] do
        if src.age > WINDOW then
          src.generation := 1 - src.generation;
          src.age := 0;
          if frame_held(source * 2 + 1 - src.generation) then
            cover "new frame of a source while its old frame holds a context" true;
          end;
        end;
        next2.full := true;
        next2.frame := source * 2 + src.generation;
      end;
      next2.bin := source * 4 + offset;
      next2.level := level;
      next2.lag := 0;
    end;

    -- S2 compare against every tag and the claims in S3 and S4
    next3 := s2;
    if s2.full then
      hit := NO_CONTEXT;
      flight := FlightNone;
      stronger := false;
      for k: context_t do
        if tags[k].valid
           & !(FAULT != 4 & s4.full & s4.action = ActClaim & s4.context = k) then
          -- S3 sets valid a cycle before S4 writes the rest of the tag.
          assert !isundefined(tags[k].bin) "S2 compares a tag whose claim has not written it yet";
          if distance(s2.bin, tags[k].bin) <= BIN_REACH & in_window(tags[k].age, s2.lag) then
            assert tags[k].owner = s2.frame "detection matches another frame's context";
            assert hit = NO_CONTEXT "detection matches two contexts";
            hit := k;
            stronger := s2.level > tags[k].level;
          end;
        end;
      end;
      -- S3 decides in this same cycle, so the detection in S3 is compared
      -- whatever it becomes and S3 looks at its action a cycle later.
      if FAULT != 2 & s4.full & s4.action = ActClaim
         & distance(s2.bin, s4.bin) <= BIN_REACH & in_window(s4.lag, s2.lag) then
        flight := FlightS5;
        stronger := s2.level > s4.level;
      elsif FAULT != 2 & s3.full
         & distance(s2.bin, s3.bin) <= BIN_REACH & in_window(s3.lag, s2.lag) then
        flight := FlightS4;
        stronger := s2.level > s3.level;
      end;
      if hit != NO_CONTEXT then
        stronger := s2.level > tags[hit].level;
      end;
      next3.tag_match := hit;
      next3.flight_match := flight;
      if FAULT = 6 then
        next3.stronger := stronger;
      end;
    end;

    -- S3 choose update, claim or drop
    next4 := s3;
    if s3.full then
      target := NO_CONTEXT;
      if s3.tag_match != NO_CONTEXT then
        if tags[s3.tag_match].valid then
          target := s3.tag_match;
        else
          cover "matched context released before S3" true;
        end;
      elsif s3.flight_match = FlightS4 & s4.full & s4.action = ActClaim then
        target := s4.context;
        cover "detection merges into the claim one cycle ahead" true;
      elsif s3.flight_match = FlightS5 then
        assert s5.full "claim in flight left S5 early";
        target := s5.context;
        cover "detection merges into the claim two cycles ahead" true;
      end;

      if target != NO_CONTEXT then
        assert tags[target].owner = s3.frame "detection merged into another frame's context";
        next4.action := ActUpdate;
        next4.context := target;
      elsif s3.tag_match != NO_CONTEXT then
        next4.action := ActDrop;
      else
        free := NO_CONTEXT;
        for k: context_t do
          if free = NO_CONTEXT & !tags[k].valid then
            free := k;
          end;
        end;
        if free != NO_CONTEXT then
          assert isundefined(tags[free].owner) "claim takes a live context";
          assert !frame_held(s3.frame) "two contexts hold one frame";
          next4.action := ActClaim;
          next4.context := free;
          if s4.full & s4.action = ActClaim then
            cover "claims of two frames in adjacent cycles" true;
          end;
        else
          assert !frame_held(s3.frame) "detection of a held frame counted as lost";
          cover "detection dropped and counted, no context free" true;
          next4.action := ActDrop;
        end;
      end;
    end;

    -- S5 ring read request, then S6 address at the macro
    if held then
      next5 := s5;
      empty(next6);
      if !stall & s4.full & s4.action = ActClaim then
        error "claim in S4 meets a start-word read held in S5";
      end;
    else
      empty(next5);
      next6 := s5;
    end;
    if !held | !stall then
      if s4.full & s4.action = ActClaim then
        next5 := s4;
      end;
    end;
    next7 := s6;

    -- S4 writes the tag
    if !stall & s4.full & s4.action != ActDrop then
      alias tag: tags[s4.context] do
        if s4.action = ActClaim then
          tag.valid := true;
          tag.bin := s4.bin;
          tag.age := s4.lag;
          tag.level := s4.level;
        elsif s4.action = ActUpdate then
          -- The level test is made here, against the tag as it stands, so
          -- an update just ahead in the pipeline is seen.
          if !tag.valid then
            cover "update of a context released in S4 discarded" true;
          elsif (FAULT = 6 & s4.stronger) | (FAULT != 6 & s4.level > tag.level) then
            assert s4.level > tag.level "update lowers or keeps the tag's level";
            tag.bin := s4.bin;
            tag.level := s4.level;
          end;
        end;
      end;
    end;

    -- S3 claim sets valid
    if !stall & next4.full & next4.action = ActClaim then
      tags[next4.context].owner := next4.frame;
      if FAULT != 1 then
        tags[next4.context].valid := true;
      end;
    end;

    -- start word lands and sets ready
    if s7.full then
      alias tag: tags[s7.context] do
        assert tag.valid & !tag.ready "start word lands on a context that does not wait for it";
        tag.ready := true;
        tag.landed := true;
      end;
    end;

    -- demodulator releases a context
    if release != NO_CONTEXT then
      free_tag(release);
    end;

    -- pipeline registers
    if !stall then
      s2 := next2;
      s3 := next3;
      s4 := next4;
    end;
    s5 := next5;
    s6 := next6;
    s7 := next7;
    if s4.full then
      undefine s4.frame;
      undefine s4.tag_match;
      undefine s4.flight_match;
      if FAULT != 6 then
        undefine s4.stronger;
      end;
      if s4.action = ActUpdate then
        undefine s4.lag;
      elsif s4.action = ActDrop then
        undefine s4.bin;
        undefine s4.level;
        undefine s4.lag;
        undefine s4.context;
      end;
    end;
    strip(s5);
    strip(s6);
    strip(s7);

    -- writer access ends the tick
    if write then
      since_write := 0;
      if fill < FILL_TICKS then
        fill := fill + 1;
      end;
      for k: context_t do
        if tags[k].valid & !isundefined(tags[k].age) & tags[k].age < AGE_TOP then
          tags[k].age := tags[k].age + 1;
        end;
      end;
      for s: source_t do
        if sources[s].age < AGE_TOP then
          sources[s].age := sources[s].age + 1;
        end;
      end;
      if s2.full & s2.lag < AGE_TOP then s2.lag := s2.lag + 1; end;
      if s3.full & s3.lag < AGE_TOP then s3.lag := s3.lag + 1; end;
      if s4.full & !isundefined(s4.lag) & s4.lag < AGE_TOP then s4.lag := s4.lag + 1; end;
    elsif since_write < WRITER_GAP - 1 then
      since_write := since_write + 1;
    end;
  end;
end;

-- RESET

rule "reset"
begin
  reset_all();
end;

-- PROPERTIES

invariant "no two contexts hold one frame"
  forall a: context_t do forall b: context_t do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].owner != tags[b].owner
  end end;

invariant "a claimed context that is not ready has its start-word read in flight"
  forall k: context_t do
    (tags[k].valid & !tags[k].ready) ->
      ((s4.full & s4.action = ActClaim & s4.context = k)
       | (s5.full & s5.context = k)
       | (s6.full & s6.context = k)
       | (s7.full & s7.context = k))
  end;

invariant "the demodulator serves only contexts whose start word has landed"
  forall k: context_t do
    servable(k) -> tags[k].landed
  end;
