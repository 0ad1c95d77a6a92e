-- CONSTANTS

const
  CONTEXTS: 2;                      -- 8 in the chip
  WINDOW: 1;                        -- ticks after the last matching detection, 40 in the chip
  NEAR_SPAN: 0;                     -- bins of a hunting context's match and of an update, 2 in the chip
  ABSORB_SPAN: 1;                   -- bins of a synced context's match, 13 in the chip
  HUNT_SPAN: 3;                     -- ticks after the claim that a hunting context matches, 121 in the chip
  SENDERS: 2;                       -- sources that send, 1 in the run claim_near
  BIN_SPREAD: 1;                    -- bins source 0 is seen in, 2 in the run claim_near
  SYNCS: 1;                         -- 0 leaves out the sync events
  INITS: 1;                         -- 0 leaves out ctx_init
  ENDS: 1;                          -- 0 leaves out ctx_ended
  RETRIES: 1;                       -- 0 leaves out ctx_retry
  PAUSES: 1;                        -- 0 leaves out PAUSE
  STEP_IN_S2: 1;                    -- 0 keeps ticks out of the cycles with a detection in S2
  WRITER_GAP: 3;                    -- cycles between writer accesses at least, 572 in the chip
  FILL_TICKS: 1;                    -- 64 in the chip
  LEVELS: 2;                        -- detection levels, 255 in the chip
  FAULT: 0;                         -- planted faults, see run.sh

  AGE_TOP: WINDOW + 2;              -- ages saturate here, outside every window test
  HUNT_TOP: HUNT_SPAN + 1;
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
  demod_t: 0 .. 5 * CONTEXTS;       -- release, ctx_init, sync, ctx_ended or ctx_retry of a context, or none
  input_t: 0 .. 2;                  -- source of this cycle's detection, 2 for none
  age_t: 0 .. AGE_TOP;
  hunt_t: 0 .. HUNT_TOP;
  level_t: 1 .. LEVELS;
  score_t: 0 .. LEVELS;
  gap_t: 0 .. WRITER_GAP - 1;
  fill_t: 0 .. FILL_TICKS;
  settle_t: 0 .. 2;

  tag_r: record
    valid: boolean;
    new: boolean;
    ready: boolean;
    synced: boolean;                -- the demodulator has found the sync word
    ended: boolean;
    bin: bin_t;
    score: score_t;                 -- level that an update must pass, ctx_level left out
    last: age_t;                    -- ticks since the last detection in the near span
    hunt: hunt_t;                   -- ticks since the claim's S3, saturating
    alternate: boolean;
    alternate_bin: bin_t;
    alternate_level: level_t;
    alternate_owner: frame_t;       -- ghost
    owner: frame_t;                 -- ghost
    settle: settle_t;               -- ghost, cycles since the claim's S3, saturating
    lapsed: boolean;                -- ghost, ended, retried or hunted past its span
  end;

  whole_r: record                   -- ghost tag of the whole-detection reference
    valid: boolean;
    synced: boolean;
    ended: boolean;
    bin: bin_t;
    score: score_t;
    last: age_t;
    hunt: hunt_t;
    alternate: boolean;
    alternate_bin: bin_t;
    alternate_level: level_t;
    alternate_owner: frame_t;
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

procedure drop_alternate(var tag: tag_r);
begin
  tag.alternate := false;
  undefine tag.alternate_bin;
  undefine tag.alternate_level;
  undefine tag.alternate_owner;
end;

procedure drop_whole_alternate(var tag: whole_r);
begin
  tag.alternate := false;
  undefine tag.alternate_bin;
  undefine tag.alternate_level;
  undefine tag.alternate_owner;
end;

procedure free_tag(k: context_t);
begin
  undefine tags[k];
  tags[k].valid := false;
  tags[k].new := false;
  tags[k].ready := false;
  tags[k].synced := false;
  tags[k].ended := false;
  tags[k].alternate := false;
  tags[k].lapsed := false;
end;

procedure free_whole(k: context_t);
begin
  undefine whole[k];
  whole[k].valid := false;
  whole[k].synced := false;
  whole[k].ended := false;
  whole[k].alternate := false;
end;

function holds(tag_owner: frame_t; frame: frame_t): boolean;
begin
  return !isundefined(tag_owner) & tag_owner = frame;
end;

function owned(frame: frame_t): boolean;
begin
  return exists k: context_t do
    holds(tags[k].owner, frame) | holds(whole[k].owner, frame)
    | holds(tags[k].alternate_owner, frame) | holds(whole[k].alternate_owner, frame)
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
-- demodulator releases any valid context, initializes a new, ready one, finds
-- the sync word of a ready one, ends a synced one or retries a hunting one
-- that holds an alternate.
ruleset input: input_t; offset: offset_t; level: level_t; write: boolean; pause: boolean; demod: demod_t do
  rule "cycle"
    (write -> since_write = WRITER_GAP - 1)
    & (write & STEP_IN_S2 = 0 -> !s1.full)
    & (pause -> PAUSES = 1 & write)
    & (demod < CONTEXTS -> tags[demod].valid)
    & (demod >= CONTEXTS & demod < 2 * CONTEXTS
       -> INITS = 1 & tags[demod - CONTEXTS].new & tags[demod - CONTEXTS].ready)
    & (demod >= 2 * CONTEXTS & demod < 3 * CONTEXTS
       -> SYNCS = 1 & tags[demod - 2 * CONTEXTS].ready & !tags[demod - 2 * CONTEXTS].synced)
    & (demod >= 3 * CONTEXTS & demod < 4 * CONTEXTS
       -> ENDS = 1 & tags[demod - 3 * CONTEXTS].synced & !tags[demod - 3 * CONTEXTS].ended)
    & (demod >= 4 * CONTEXTS & demod < 5 * CONTEXTS
       -> RETRIES = 1 & tags[demod - 4 * CONTEXTS].ready & !tags[demod - 4 * CONTEXTS].synced
          & tags[demod - 4 * CONTEXTS].alternate)
    & (input != 0 -> offset = 0)
    & (input = 2 -> level = 1)
    & (input != 2 -> input < SENDERS)
    & (input != 2 -> fill = FILL_TICKS & may_detect(input))
  ==>
  var
    release: match_t;
    init: match_t;
    sync: match_t;
    ending: match_t;
    retry: match_t;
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
    in_span: array [context_t] of boolean;
    match: array [context_t] of boolean;
    written: array [context_t] of boolean;
    near_hit: match_t;
    any_hit: match_t;
    first_free: match_t;
    spare: match_t;
    chosen: match_t;
    update: boolean;
    touched: boolean;
    claimed: match_t;
    lost: boolean;
    kept: match_t;
    apart: bin_t;
    whole_near_hit: match_t;
    whole_any_hit: match_t;
    whole_spare: match_t;
    whole_chosen: match_t;
    whole_update: boolean;
    whole_touched: boolean;
    whole_claimed: match_t;
    whole_lost: boolean;
    whole_kept: match_t;
    whole_written: array [context_t] of boolean;
    retried: tag_r;
    whole_retried: whole_r;
  begin
    release := NO_CONTEXT;
    init := NO_CONTEXT;
    sync := NO_CONTEXT;
    ending := NO_CONTEXT;
    retry := NO_CONTEXT;
    if demod < CONTEXTS then
      release := demod;
    elsif demod < 2 * CONTEXTS then
      init := demod - CONTEXTS;
    elsif demod < 3 * CONTEXTS then
      sync := demod - 2 * CONTEXTS;
    elsif demod < 4 * CONTEXTS then
      ending := demod - 3 * CONTEXTS;
    elsif demod < 5 * CONTEXTS then
      retry := demod - 4 * CONTEXTS;
    end;
    undefine retried;
    undefine whole_retried;
    if retry != NO_CONTEXT then
      retried := tags[retry];
      whole_retried := whole[retry];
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
    -- that ends in this cycle. A retry in this cycle writes the alternate's
    -- bin and level, so those are compared instead.
    if s1.full & retry != NO_CONTEXT then
      cover "detection compared in the cycle of a retry" true;
    end;
    for k: context_t do
      if s1.full & tags[k].valid & retry = k & FAULT != 20 then
        compare(next_tag[k], tags[k].alternate_bin, tags[k].last, tags[k].alternate_level);
      elsif s1.full & tags[k].valid then
        compare(next_tag[k], tags[k].bin, tags[k].last,
                (FAULT != 11 & write & (FAULT = 18 | !pause) & !tags[k].synced & tags[k].score > 0)
                  ? tags[k].score - 1 : tags[k].score);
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
    -- A context retried in this cycle takes no detection, since its tag
    -- changes at the end of it.
    near_hit := NO_CONTEXT;
    any_hit := NO_CONTEXT;
    first_free := NO_CONTEXT;
    spare := NO_CONTEXT;
    update := false;
    touched := false;
    claimed := NO_CONTEXT;
    lost := false;
    kept := NO_CONTEXT;
    for k: context_t do
      live[k] := tags[k].valid & (FAULT = 2 | release != k) & (FAULT = 13 | !tags[k].ended)
                 & (FAULT = 21 | retry != k);
      free[k] := !tags[k].valid | (FAULT != 3 & release = k);
      in_span[k] := FAULT = 14 | (tags[k].valid & tags[k].hunt <= HUNT_SPAN);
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
      match[k] := live[k] & window[k]
                  & ((near[k] & (in_span[k] | tags[k].synced)) | (absorb[k] & (FAULT = 8 | tags[k].synced)));
      if match[k] & near[k] & near_hit = NO_CONTEXT then
        near_hit := k;
      end;
      if match[k] & any_hit = NO_CONTEXT then
        any_hit := k;
      end;
      if free[k] & first_free = NO_CONTEXT then
        first_free := k;
      end;
      if live[k] & (FAULT = 16 | !tags[k].synced) & absorb[k] & in_span[k] & spare = NO_CONTEXT then
        spare := k;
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
        touched := FAULT = 12 | near[chosen];
        assert !tags[chosen].ended "ended context takes a detection";
        assert tags[chosen].synced | tags[chosen].hunt <= HUNT_SPAN
          "hunting context out of span takes a detection";
      elsif first_free != NO_CONTEXT then
        claimed := first_free;
      else
        lost := true;
        if spare != NO_CONTEXT
           & (!tags[spare].alternate | FAULT = 19 | s2.level > tags[spare].alternate_level) then
          kept := spare;
        end;
      end;
    end;

    -- REFERENCE, every detection taken whole in its S3 cycle
    -- A context retried in this cycle is skipped, as one released is.
    whole_near_hit := NO_CONTEXT;
    whole_any_hit := NO_CONTEXT;
    whole_spare := NO_CONTEXT;
    whole_chosen := NO_CONTEXT;
    whole_update := false;
    whole_touched := false;
    whole_claimed := NO_CONTEXT;
    whole_lost := false;
    whole_kept := NO_CONTEXT;
    for k: context_t do
      if release = k then
        free_whole(k);
      end;
    end;
    if s2.full then
      for k: context_t do
        if whole[k].valid & !whole[k].ended & retry != k then
          apart := distance(s2.bin, whole[k].bin);
          if in_window(whole[k].last, s2.lag) then
            if apart <= NEAR_SPAN & (whole[k].synced | whole[k].hunt <= HUNT_SPAN) then
              if whole_near_hit = NO_CONTEXT then
                whole_near_hit := k;
              end;
              if whole_any_hit = NO_CONTEXT then
                whole_any_hit := k;
              end;
            elsif whole[k].synced & apart <= ABSORB_SPAN & whole_any_hit = NO_CONTEXT then
              whole_any_hit := k;
            end;
          end;
          if !whole[k].synced & apart <= ABSORB_SPAN & whole[k].hunt <= HUNT_SPAN & whole_spare = NO_CONTEXT then
            whole_spare := k;
          end;
          if !whole[k].synced & whole[k].hunt > HUNT_SPAN & apart <= NEAR_SPAN
             & in_window(whole[k].last, s2.lag) & whole[k].owner = s2.frame then
            cover "own frame's detection past the hunt span finds no match" true;
          end;
        elsif whole[k].valid & whole[k].ended
              & in_window(whole[k].last, s2.lag) & distance(s2.bin, whole[k].bin) <= NEAR_SPAN then
          cover "ended context passes over a detection in its near span" true;
        elsif whole[k].valid & retry = k
              & in_window(whole[k].last, s2.lag) & distance(s2.bin, whole[k].bin) <= NEAR_SPAN then
          cover "retried context passes over a detection in its near span" true;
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
            cover "synced context absorbs a detection outside the near span" true;
          else
            whole_touched := true;
            tag.last := s2.lag;
            if !tag.synced & s2.level > tag.score then
              if tag.score = 0 then
                cover "update passes a score that has fallen" true;
              end;
              tag.bin := s2.bin;
              tag.score := s2.level;
              whole_update := true;
            else
              cover "detection in the near span dropped by the score" true;
            end;
          end;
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
            tag.ended := false;
            tag.bin := s2.bin;
            tag.score := s2.level;
            tag.last := s2.lag;
            tag.hunt := 0;
            drop_whole_alternate(tag);
            tag.owner := s2.frame;
          end;
        else
          whole_lost := true;
          cover "detection lost with every context busy" true;
          if whole_spare != NO_CONTEXT then
            alias tag: whole[whole_spare] do
              if !tag.alternate then
                cover "lost detection kept as an alternate" true;
                whole_kept := whole_spare;
              elsif s2.level > tag.alternate_level then
                cover "stronger lost detection replaces the alternate" true;
                whole_kept := whole_spare;
              end;
              if whole_kept != NO_CONTEXT then
                tag.alternate := true;
                tag.alternate_bin := s2.bin;
                tag.alternate_level := s2.level;
                tag.alternate_owner := s2.frame;
              end;
            end;
          end;
        end;
      end;
    end;
    assert chosen = whole_chosen & update = whole_update & touched = whole_touched
           & claimed = whole_claimed & lost = whole_lost & kept = whole_kept
      "S3 decides otherwise than the whole detection would";
    if s2.full & chosen != NO_CONTEXT & (s3_write[chosen] | s3_touch[chosen]) then
      cover "detection decided on the tag the detection ahead just wrote" true;
    end;
    if s2.full & release != NO_CONTEXT & claimed = release then
      cover "claim takes a context released in the same cycle" true;
    end;
    if s2.full & retry != NO_CONTEXT then
      cover "detection decided in the cycle of a retry" true;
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
          tag.ended := false;
          tag.bin := s2.bin;
          tag.score := s2.level;
          tag.last := s2.lag;
          tag.hunt := 0;
          drop_alternate(tag);
          tag.owner := s2.frame;
          tag.settle := 0;
          tag.lapsed := false;
        else
          if update & chosen = k then
            tag.bin := s2.bin;
            tag.score := s2.level;
          end;
          if touched & chosen = k then
            tag.last := s2.lag;
          end;
          if kept = k & release != k then
            tag.alternate := true;
            tag.alternate_bin := s2.bin;
            tag.alternate_level := s2.level;
            tag.alternate_owner := s2.frame;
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
    if whole_kept != NO_CONTEXT then
      alias tag: tags[whole_kept] do
        assert tag.alternate & tag.alternate_level >= s2.level
          "lost detection not kept by the hunting context within span";
      end;
    end;

    -- PIPELINE REGISTERS
    for k: context_t do
      ready_due[k] := (s3_claimed[k] & release != k) | retry = k;
      s3_claimed[k] := claimed = k;
      s3_write[k] := (update & chosen = k) | (FAULT != 5 & claimed = k);
      s3_touch[k] := (touched & chosen = k) | claimed = k;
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
          if tag.valid & !tag.synced & tag.score > 0 & pause then
            cover "PAUSE holds a hunting score at a tick" true;
          end;
          if tag.valid & !written[k] & (FAULT = 10 | !tag.synced) & (FAULT = 17 | !pause) & tag.score > 0 then
            tag.score := tag.score - 1;
          end;
          if !isundefined(tag.last) & tag.last < AGE_TOP then
            tag.last := tag.last + 1;
          end;
          if tag.valid & claimed != k & tag.hunt < HUNT_TOP then
            tag.hunt := tag.hunt + 1;
          end;
        end;
        alias tag: whole[k] do
          if tag.valid & !whole_written[k] & !tag.synced & !pause & tag.score > 0 then
            tag.score := tag.score - 1;
          end;
          if !isundefined(tag.last) & tag.last < AGE_TOP then
            tag.last := tag.last + 1;
          end;
          if tag.valid & whole_claimed != k & tag.hunt < HUNT_TOP then
            tag.hunt := tag.hunt + 1;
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

    -- ctx_synced and ctx_ended rise after this cycle's fall
    -- A synced context has no hunt span, so its count is parked at the top
    -- to keep the states down.
    if sync != NO_CONTEXT then
      tags[sync].synced := true;
      tags[sync].hunt := HUNT_TOP;
      whole[sync].synced := true;
      whole[sync].hunt := HUNT_TOP;
    end;
    if ending != NO_CONTEXT then
      tags[ending].ended := true;
      tags[ending].lapsed := true;
      whole[ending].ended := true;
    end;

    -- A retry takes bin, level and score from the alternate held at the start
    -- of this cycle, over the fall of a tick, and leaves the window and the
    -- hunt span as they are.
    if retry != NO_CONTEXT then
      alias tag: tags[retry] do
        tag.bin := retried.alternate_bin;
        tag.score := retried.alternate_level;
        tag.owner := retried.alternate_owner;
        drop_alternate(tag);
        tag.new := INITS = 1;
        if FAULT != 15 then
          tag.ready := false;
        end;
        tag.settle := 1;
        tag.lapsed := true;
      end;
      alias tag: whole[retry] do
        tag.bin := whole_retried.alternate_bin;
        tag.score := whole_retried.alternate_level;
        tag.owner := whole_retried.alternate_owner;
        drop_whole_alternate(tag);
      end;
      cover "retry restarts a hunt at the alternate bin" true;
    end;

    for k: context_t do
      if tags[k].valid & !tags[k].synced & tags[k].hunt > HUNT_SPAN then
        tags[k].lapsed := true;
      end;
      assert tags[k].valid = whole[k].valid
             & tags[k].synced = whole[k].synced
             & tags[k].ended = whole[k].ended
             & tags[k].alternate = whole[k].alternate
             & (tags[k].valid -> tags[k].bin = whole[k].bin & tags[k].score = whole[k].score
                               & tags[k].last = whole[k].last & tags[k].hunt = whole[k].hunt
                               & tags[k].owner = whole[k].owner)
             & (tags[k].alternate -> tags[k].alternate_bin = whole[k].alternate_bin
                                     & tags[k].alternate_level = whole[k].alternate_level
                                     & tags[k].alternate_owner = whole[k].alternate_owner)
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

invariant "with one bin a source two contexts hold one frame only once one has lapsed"
  BIN_SPREAD = 1 ->
  forall a: context_t do forall b: context_t do
    (a != b & tags[a].valid & tags[b].valid & tags[a].owner = tags[b].owner)
    -> (tags[a].lapsed | tags[b].lapsed)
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

invariant "alternate only while valid"
  forall k: context_t do
    tags[k].alternate -> tags[k].valid
  end;
