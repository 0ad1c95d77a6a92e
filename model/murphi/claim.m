-- CONSTANTS

const
  CONTEXTS: 2;                      -- 8 in the chip
  WINDOW: 1;                        -- ticks after the last matching detection, 40 in the chip
  NEAR_SPAN: 0;                     -- bins of a hunting context's match and of an update, 2 in the chip
  ABSORB_SPAN: 1;                   -- bins of a synced context's match, 13 in the chip
  SENDERS: 2;                       -- sources that send, 1 in the run claim_near
  BIN_SPREAD: 1;                    -- bins source 0 is seen in, 2 in the run claim_near
  SYNCS: 1;                         -- 0 leaves out the sync events
  INITS: 1;                         -- 0 leaves out ctx_init
  STEP_IN_S2: 1;                    -- 0 keeps ticks out of the cycles with a detection in S2
  WRITER_GAP: 3;                    -- cycles between writer accesses at least, 572 in the chip
  FILL_TICKS: 1;                    -- 64 in the chip
  FAULT: 0;                         -- planted faults, see run.sh

  AGE_TOP: WINDOW + 2;              -- ages saturate here, outside every window test
  NO_CONTEXT: CONTEXTS;

-- TYPES

type
  context_t: 0 .. CONTEXTS - 1;
  match_t: 0 .. CONTEXTS;           -- NO_CONTEXT for none
  source_t: 0 .. 1;
  generation_t: 0 .. 1;
  frame_t: 0 .. 3;                  -- source * 2 + generation
  bin_t: 0 .. 5;                    -- source 0 sends from bin 0 up, source 1 from bin 4 up
  offset_t: 0 .. BIN_SPREAD - 1;
  demod_t: 0 .. 3 * CONTEXTS;       -- release, ctx_init or sync of a context, or none
  input_t: 0 .. 2;                  -- source of this cycle's detection, 2 for none
  age_t: 0 .. AGE_TOP;
  level_t: 1 .. 2;
  score_t: 0 .. 2;
  gap_t: 0 .. WRITER_GAP - 1;
  fill_t: 0 .. FILL_TICKS;
  settle_t: 0 .. 2;

  tag_r: record
    valid: boolean;
    new: boolean;
    ready: boolean;
    synced: boolean;                -- the demodulator has found the sync word
    bin: bin_t;
    score: score_t;                 -- level that an update must pass, ctx_level left out
    last: age_t;                    -- ticks since the last matching detection
    owner: frame_t;                 -- ghost
    settle: settle_t;               -- ghost, cycles since the claim's S3, saturating
  end;

  whole_r: record                   -- ghost tag of the whole-detection reference
    valid: boolean;
    synced: boolean;
    bin: bin_t;
    score: score_t;
    last: age_t;
    owner: frame_t;
  end;

  detection_r: record
    full: boolean;
    frame: frame_t;                 -- ghost
    bin: bin_t;
    level: level_t;
    lag: age_t;                     -- ticks since the detection's tick
  end;

  compare_r: record
    absorb: boolean;
    near: boolean;
    window: boolean;
    stronger: boolean;
  end;

  source_r: record
    generation: generation_t;
    age: age_t;                     -- ticks since the source's last detection
  end;

-- STATE

var
  tags: array [context_t] of tag_r;
  whole: array [context_t] of whole_r;
  s1: detection_r;                  -- compared in S2
  s2: detection_r;                  -- decided in S3
  s2_tag: array [context_t] of compare_r;
  s2_ahead: compare_r;
  s3_write: array [context_t] of boolean;
  s3_touch: array [context_t] of boolean;
  s3_claimed: array [context_t] of boolean;
  ready_due: array [context_t] of boolean;
  since_write: gap_t;
  fill: fill_t;
  sources: array [source_t] of source_r;

-- HELPERS

function distance(a: bin_t; b: bin_t): bin_t;
begin
  if a > b then
    return a - b;
  else
    return b - a;
  end;
end;

function in_window(last: age_t; lag: age_t): boolean;
begin
  assert last >= lag "detections arrive out of tick order";
  return last - lag <= WINDOW;
end;

procedure compare(var result: compare_r; bin: bin_t; last: age_t; score: score_t);
begin
  result.absorb := distance(s1.bin, bin) <= ABSORB_SPAN;
  result.near := distance(s1.bin, bin) <= NEAR_SPAN;
  result.window := in_window(last, s1.lag);
  result.stronger := s1.level > score;
end;

procedure no_compare(var result: compare_r);
begin
  result.absorb := false;
  result.near := false;
  result.window := false;
  result.stronger := false;
end;

procedure empty(var detection: detection_r);
begin
  undefine detection;
  detection.full := false;
end;

procedure free_tag(k: context_t);
begin
  undefine tags[k];
  tags[k].valid := false;
  tags[k].new := false;
  tags[k].ready := false;
  tags[k].synced := false;
end;

procedure free_whole(k: context_t);
begin
  undefine whole[k];
  whole[k].valid := false;
  whole[k].synced := false;
end;

function owned(frame: frame_t): boolean;
begin
  return exists k: context_t do
    (!isundefined(tags[k].owner) & tags[k].owner = frame)
    | (!isundefined(whole[k].owner) & whole[k].owner = frame)
  end;
end;

-- A source starts a new frame only after its last detection has left the
-- window, because a frame lasts far longer on air than the window. The ghost
-- frame number is reused only once nothing refers to it.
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
      & !owned(upcoming)
      & !(s1.full & s1.frame = upcoming)
      & !(s2.full & s2.frame = upcoming);
  end;
end;

procedure reset_all();
begin
  for k: context_t do
    free_tag(k);
    free_whole(k);
    no_compare(s2_tag[k]);
    s3_write[k] := false;
    s3_touch[k] := false;
    s3_claimed[k] := false;
    ready_due[k] := false;
  end;
  empty(s1);
  empty(s2);
  no_compare(s2_ahead);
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

-- One firing is one clock cycle, and a writer access ends the tick. The
-- demodulator releases any valid context, initializes a new, ready one, or
-- finds the sync word of a ready one.
ruleset input: input_t; offset: offset_t; level: level_t; write: boolean; demod: demod_t do
  rule "cycle"
    (write -> since_write = WRITER_GAP - 1)
    & (write & STEP_IN_S2 = 0 -> !s1.full)
    & (demod < CONTEXTS -> tags[demod].valid)
    & (demod >= CONTEXTS & demod < 2 * CONTEXTS
       -> INITS = 1 & tags[demod - CONTEXTS].new & tags[demod - CONTEXTS].ready)
    & (demod >= 2 * CONTEXTS & demod < 3 * CONTEXTS
       -> SYNCS = 1 & tags[demod - 2 * CONTEXTS].ready & !tags[demod - 2 * CONTEXTS].synced)
    & (input != 0 -> offset = 0)
    & (input = 2 -> level = 1)
    & (input != 2 -> input < SENDERS)
    & (input != 2 -> fill = FILL_TICKS & may_detect(input))
  ==>
  var
    release: match_t;
    init: match_t;
    sync: match_t;
    source: source_t;
    next1: detection_r;
    next_tag: array [context_t] of compare_r;
    next_ahead: compare_r;
    live: array [context_t] of boolean;
    free: array [context_t] of boolean;
    near: array [context_t] of boolean;
    absorb: array [context_t] of boolean;
    stronger: array [context_t] of boolean;
    window: array [context_t] of boolean;
    match: array [context_t] of boolean;
    written: array [context_t] of boolean;
    near_hit: match_t;
    any_hit: match_t;
    first_free: match_t;
    chosen: match_t;
    update: boolean;
    claimed: match_t;
    lost: boolean;
    apart: bin_t;
    whole_near_hit: match_t;
    whole_any_hit: match_t;
    whole_chosen: match_t;
    whole_update: boolean;
    whole_claimed: match_t;
    whole_lost: boolean;
    whole_written: array [context_t] of boolean;
  begin
    release := NO_CONTEXT;
    init := NO_CONTEXT;
    sync := NO_CONTEXT;
    if demod < CONTEXTS then
      release := demod;
    elsif demod < 2 * CONTEXTS then
      init := demod - CONTEXTS;
    elsif demod < 3 * CONTEXTS then
      sync := demod - 2 * CONTEXTS;
    end;
    if write & s1.full then
      cover "tick ends while a detection is in S2" true;
    end;

    -- S1 detection register
    empty(next1);
    if input != 2 then
      source := input;
      alias src: sources[source] do
        if src.age > WINDOW then
          src.generation := 1 - src.generation;
        end;
        src.age := 0;
        next1.full := true;
        next1.frame := source * 2 + src.generation;
      end;
      next1.bin := source * 4 + offset;
      next1.level := level;
      next1.lag := 0;
    end;

    -- S2 compare against every tag and against the detection one stage ahead
    -- The score is taken as it will stand in S3, less the fall of a tick
    -- that ends in this cycle.
    for k: context_t do
      if s1.full & tags[k].valid then
        compare(next_tag[k], tags[k].bin, tags[k].last,
                (FAULT != 11 & write & !tags[k].synced & tags[k].score > 0) ? tags[k].score - 1 : tags[k].score);
      else
        no_compare(next_tag[k]);
      end;
    end;
    if s1.full & s2.full then
      compare(next_ahead, s2.bin, s2.lag, s2.level);
    else
      no_compare(next_ahead);
    end;

    -- S3 decision, releases of this cycle first
    near_hit := NO_CONTEXT;
    any_hit := NO_CONTEXT;
    first_free := NO_CONTEXT;
    update := false;
    claimed := NO_CONTEXT;
    lost := false;
    for k: context_t do
      live[k] := tags[k].valid & (FAULT = 2 | release != k);
      free[k] := !tags[k].valid | (FAULT != 3 & release = k);
      if FAULT = 1 then
        near[k] := s2_tag[k].near;
        absorb[k] := s2_tag[k].absorb;
        stronger[k] := s2_tag[k].stronger;
        window[k] := s2_tag[k].window;
      else
        near[k] := s3_write[k] ? s2_ahead.near : s2_tag[k].near;
        absorb[k] := s3_write[k] ? s2_ahead.absorb : s2_tag[k].absorb;
        stronger[k] := (FAULT != 9 & s3_write[k]) ? s2_ahead.stronger : s2_tag[k].stronger;
        window[k] := (FAULT = 6 ? s3_write[k] : s3_touch[k]) ? s2_ahead.window : s2_tag[k].window;
      end;
      match[k] := live[k] & window[k] & (near[k] | (absorb[k] & (FAULT = 8 | tags[k].synced)));
      if match[k] & near[k] & near_hit = NO_CONTEXT then
        near_hit := k;
      end;
      if match[k] & any_hit = NO_CONTEXT then
        any_hit := k;
      end;
      if free[k] & first_free = NO_CONTEXT then
        first_free := k;
      end;
    end;
    if FAULT != 7 & near_hit != NO_CONTEXT then
      chosen := near_hit;
    else
      chosen := any_hit;
    end;
    if s2.full then
      if chosen != NO_CONTEXT then
        update := near[chosen] & stronger[chosen] & !tags[chosen].synced;
      elsif first_free != NO_CONTEXT then
        claimed := first_free;
      else
        lost := true;
      end;
    end;

    -- REFERENCE, every detection taken whole in its S3 cycle
    whole_near_hit := NO_CONTEXT;
    whole_any_hit := NO_CONTEXT;
    whole_chosen := NO_CONTEXT;
    whole_update := false;
    whole_claimed := NO_CONTEXT;
    whole_lost := false;
    for k: context_t do
      if release = k then
        free_whole(k);
      end;
    end;
    if s2.full then
      for k: context_t do
        if whole[k].valid & in_window(whole[k].last, s2.lag) then
          apart := distance(s2.bin, whole[k].bin);
          if apart <= NEAR_SPAN & whole_near_hit = NO_CONTEXT then
            whole_near_hit := k;
          end;
          if (apart <= NEAR_SPAN | (whole[k].synced & apart <= ABSORB_SPAN)) & whole_any_hit = NO_CONTEXT then
            whole_any_hit := k;
          end;
        end;
      end;
      if whole_near_hit != NO_CONTEXT then
        whole_chosen := whole_near_hit;
      else
        whole_chosen := whole_any_hit;
      end;
      if whole_chosen != NO_CONTEXT then
        if whole_chosen != whole_any_hit then
          cover "near match chosen over a lower-numbered synced one" true;
        end;
        alias tag: whole[whole_chosen] do
          assert tag.owner = s2.frame "detection joins another frame's context";
          if distance(s2.bin, tag.bin) > NEAR_SPAN then
            cover "synced context joins a detection outside the near span" true;
          elsif !tag.synced & s2.level > tag.score then
            if tag.score = 0 then
              cover "update passes a score that has fallen" true;
            end;
            tag.bin := s2.bin;
            tag.score := s2.level;
            whole_update := true;
          else
            cover "detection in the near span dropped by the score" true;
          end;
          tag.last := s2.lag;
        end;
      else
        if exists k: context_t do whole[k].valid & whole[k].owner = s2.frame end then
          cover "detection of a held frame claims a context of its own" true;
        end;
        for k: context_t do
          if whole_claimed = NO_CONTEXT & !whole[k].valid then
            whole_claimed := k;
          end;
        end;
        if whole_claimed != NO_CONTEXT then
          alias tag: whole[whole_claimed] do
            tag.valid := true;
            tag.synced := false;
            tag.bin := s2.bin;
            tag.score := s2.level;
            tag.last := s2.lag;
            tag.owner := s2.frame;
          end;
        else
          whole_lost := true;
          cover "detection lost with every context busy" true;
        end;
      end;
    end;
    assert chosen = whole_chosen & update = whole_update & claimed = whole_claimed & lost = whole_lost
      "S3 decides otherwise than the whole detection would";
    if s2.full & chosen != NO_CONTEXT & (s3_write[chosen] | s3_touch[chosen]) then
      cover "detection decided on the tag the detection ahead just wrote" true;
    end;
    if s2.full & release != NO_CONTEXT & claimed = release then
      cover "claim takes a context released in the same cycle" true;
    end;

    -- TAGS
    for k: context_t do
      written[k] := (update & chosen = k) | claimed = k;
      whole_written[k] := (whole_update & whole_chosen = k) | whole_claimed = k;
      alias tag: tags[k] do
        if claimed = k then
          tag.valid := true;
          tag.new := INITS = 1;
          tag.ready := false;
          tag.synced := false;
          tag.bin := s2.bin;
          tag.score := s2.level;
          tag.last := s2.lag;
          tag.owner := s2.frame;
          tag.settle := 0;
        else
          if update & chosen = k then
            tag.bin := s2.bin;
            tag.score := s2.level;
          end;
          if chosen = k then
            tag.last := s2.lag;
          end;
          if init = k then
            tag.new := false;
          end;
          if FAULT = 4 then
            tag.ready := (tag.ready | s3_claimed[k]) & release != k;
          else
            tag.ready := (tag.ready | ready_due[k]) & release != k;
          end;
          if release = k then
            free_tag(k);
          elsif tag.valid & tag.settle < 2 then
            tag.settle := tag.settle + 1;
          end;
        end;
      end;
    end;

    -- PIPELINE REGISTERS
    for k: context_t do
      ready_due[k] := s3_claimed[k] & release != k;
      s3_claimed[k] := claimed = k;
      s3_write[k] := (update & chosen = k) | (FAULT != 5 & claimed = k);
      s3_touch[k] := chosen = k | claimed = k;
      s2_tag[k] := next_tag[k];
    end;
    s2_ahead := next_ahead;
    s2 := s1;
    s1 := next1;

    -- writer access ends the tick, and a score written in this cycle does
    -- not fall
    if write then
      since_write := 0;
      if fill < FILL_TICKS then
        fill := fill + 1;
      end;
      for k: context_t do
        alias tag: tags[k] do
          if tag.valid & tag.synced & tag.score > 0 then
            cover "synced context holds its score at a tick" true;
          end;
          if tag.valid & !written[k] & (FAULT = 10 | !tag.synced) & tag.score > 0 then
            tag.score := tag.score - 1;
          end;
          if !isundefined(tag.last) & tag.last < AGE_TOP then
            tag.last := tag.last + 1;
          end;
        end;
        alias tag: whole[k] do
          if tag.valid & !whole_written[k] & !tag.synced & tag.score > 0 then
            tag.score := tag.score - 1;
          end;
          if !isundefined(tag.last) & tag.last < AGE_TOP then
            tag.last := tag.last + 1;
          end;
        end;
      end;
      for s: source_t do
        if sources[s].age < AGE_TOP then
          sources[s].age := sources[s].age + 1;
        end;
      end;
      if s1.full & s1.lag < AGE_TOP then
        s1.lag := s1.lag + 1;
      end;
      if s2.full & s2.lag < AGE_TOP then
        s2.lag := s2.lag + 1;
      end;
    elsif since_write < WRITER_GAP - 1 then
      since_write := since_write + 1;
    end;

    -- ctx_synced rises after this cycle's fall
    if sync != NO_CONTEXT then
      tags[sync].synced := true;
      whole[sync].synced := true;
    end;

    for k: context_t do
      assert tags[k].valid = whole[k].valid
             & tags[k].synced = whole[k].synced
             & (tags[k].valid -> tags[k].bin = whole[k].bin & tags[k].score = whole[k].score
                               & tags[k].last = whole[k].last & tags[k].owner = whole[k].owner)
             "tags differ from taking every detection whole";
    end;
  end;
end;

-- RESET

rule "reset"
begin
  reset_all();
end;

-- PROPERTIES

invariant "with one bin a source no two contexts hold one frame"
  BIN_SPREAD = 1 ->
  forall a: context_t do forall b: context_t do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].owner != tags[b].owner
  end end;

invariant "ready only once the replay start is final and copied"
  forall k: context_t do
    tags[k].ready -> tags[k].valid & tags[k].settle = 2
  end;

invariant "a claimed context that is not ready is in S4 or S5"
  forall k: context_t do
    (tags[k].valid & !tags[k].ready) -> (s3_claimed[k] | ready_due[k])
  end;

invariant "new only while valid"
  forall k: context_t do
    tags[k].new -> tags[k].valid
  end;
