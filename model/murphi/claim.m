-- CONSTANTS

const
  CONTEXTS: 2;                      -- 8 in the chip
  WINDOW: 1;                        -- ticks after the last matching detection, 40 in the chip
  NEAR_SPAN: 0;                     -- bins within which a detection may move the tag, 2 in the chip
  ABSORB_SPAN: 1;                   -- bins within which a detection joins the frame, 13 in the chip
  RETAG_SPAN: 1;                    -- bins within which a detection may retag a hunting context, 10 in the chip
  RETAG_MARGIN: 1;                  -- levels below the tag that may still retag, 16 in the chip
  SENDERS: 2;                       -- sources that send, 1 in the retag run
  BIN_SPREAD: 1;                    -- bins source 0 is seen in, 2 in the retag run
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
  gap_t: 0 .. WRITER_GAP - 1;
  fill_t: 0 .. FILL_TICKS;
  settle_t: 0 .. 2;

  tag_r: record
    valid: boolean;
    new: boolean;
    ready: boolean;
    synced: boolean;                -- the demodulator has found the sync word
    bin: bin_t;
    level: level_t;
    last: age_t;                    -- ticks since the last matching detection
    owner: frame_t;                 -- ghost
    settle: settle_t;               -- ghost, cycles since the claim's S3, saturating
  end;

  whole_r: record                   -- ghost tag of the whole-detection reference
    valid: boolean;
    synced: boolean;
    bin: bin_t;
    level: level_t;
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
    retag: boolean;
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

function retag_near(bin: bin_t; level: level_t; tag_bin: bin_t; tag_level: level_t): boolean;
begin
  return distance(bin, tag_bin) > NEAR_SPAN & distance(bin, tag_bin) <= RETAG_SPAN
    & level + RETAG_MARGIN > tag_level;
end;

procedure compare(var result: compare_r; bin: bin_t; last: age_t; level: level_t);
begin
  result.absorb := distance(s1.bin, bin) <= ABSORB_SPAN;
  result.near := distance(s1.bin, bin) <= NEAR_SPAN;
  result.window := in_window(last, s1.lag);
  result.stronger := s1.level > level;
  result.retag := retag_near(s1.bin, s1.level, bin, level);
end;

procedure no_compare(var result: compare_r);
begin
  result.absorb := false;
  result.near := false;
  result.window := false;
  result.stronger := false;
  result.retag := false;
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

-- One firing is one clock cycle. The demodulator releases any valid context,
-- initializes a new, ready one, or finds the sync word of a ready one.
ruleset input: input_t; offset: offset_t; level: level_t; write: boolean; demod: demod_t do
  rule "cycle"
    (write -> since_write = WRITER_GAP - 1)
    & (demod < CONTEXTS -> tags[demod].valid)
    & (demod >= CONTEXTS & demod < 2 * CONTEXTS -> tags[demod - CONTEXTS].new & tags[demod - CONTEXTS].ready)
    & (demod >= 2 * CONTEXTS & demod < 3 * CONTEXTS
       -> BIN_SPREAD > 1 & tags[demod - 2 * CONTEXTS].ready & !tags[demod - 2 * CONTEXTS].synced)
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
    match: array [context_t] of boolean;
    stronger: array [context_t] of boolean;
    retag: array [context_t] of boolean;
    matches: 0 .. CONTEXTS;
    hit: match_t;
    chosen: match_t;
    update: boolean;
    claimed: match_t;
    lost: boolean;
    whole_hit: match_t;
    whole_matches: 0 .. CONTEXTS;
    whole_claimed: match_t;
    whole_lost: boolean;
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
    for k: context_t do
      if s1.full & tags[k].valid then
        compare(next_tag[k], tags[k].bin, tags[k].last, tags[k].level);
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
    hit := NO_CONTEXT;
    chosen := NO_CONTEXT;
    update := false;
    claimed := NO_CONTEXT;
    lost := false;
    matches := 0;
    for k: context_t do
      live[k] := tags[k].valid & (FAULT = 2 | release != k);
      free[k] := !tags[k].valid | (FAULT != 3 & release = k);
      if FAULT = 1 then
        match[k] := live[k] & s2_tag[k].absorb & s2_tag[k].window;
        stronger[k] := s2_tag[k].near & s2_tag[k].stronger;
      else
        match[k] := live[k]
          & (s3_write[k] ? s2_ahead.absorb : s2_tag[k].absorb)
          & ((FAULT = 6 ? s3_write[k] : s3_touch[k]) ? s2_ahead.window : s2_tag[k].window);
        stronger[k] := (s3_write[k] ? s2_ahead.near : s2_tag[k].near)
          & (s3_write[k] ? s2_ahead.stronger : s2_tag[k].stronger);
      end;
      retag[k] := (FAULT = 8 | !tags[k].synced)
        & ((FAULT != 7 & s3_write[k]) ? s2_ahead.retag : s2_tag[k].retag);
      if match[k] then
        matches := matches + 1;
      end;
      if match[k] & hit = NO_CONTEXT then
        hit := k;
      end;
      if free[k] & chosen = NO_CONTEXT then
        chosen := k;
      end;
    end;
    if s2.full then
      if hit != NO_CONTEXT then
        update := stronger[hit] | (retag[hit] & matches = 1);
      elsif chosen != NO_CONTEXT then
        claimed := chosen;
      else
        lost := true;
      end;
    end;

    -- REFERENCE, every detection taken whole in its S3 cycle
    whole_hit := NO_CONTEXT;
    whole_matches := 0;
    whole_claimed := NO_CONTEXT;
    whole_lost := false;
    for k: context_t do
      if release = k then
        free_whole(k);
      end;
    end;
    if s2.full then
      for k: context_t do
        if whole[k].valid
           & distance(s2.bin, whole[k].bin) <= ABSORB_SPAN & in_window(whole[k].last, s2.lag) then
          whole_matches := whole_matches + 1;
          if whole_hit = NO_CONTEXT then
            whole_hit := k;
          end;
        end;
      end;
      if whole_hit != NO_CONTEXT then
        alias tag: whole[whole_hit] do
          assert tag.owner = s2.frame "detection joins another frame's context";
          if distance(s2.bin, tag.bin) <= NEAR_SPAN & s2.level > tag.level then
            tag.bin := s2.bin;
            tag.level := s2.level;
          elsif !tag.synced & whole_matches = 1 & retag_near(s2.bin, s2.level, tag.bin, tag.level) then
            tag.bin := s2.bin;
            tag.level := s2.level;
            cover "hunting context retagged" true;
          end;
          tag.last := s2.lag;
        end;
      else
        assert !(exists k: context_t do whole[k].valid & whole[k].owner = s2.frame end)
          "detection of a held frame matches nothing";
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
            tag.level := s2.level;
            tag.last := s2.lag;
            tag.owner := s2.frame;
          end;
        else
          whole_lost := true;
          cover "detection lost with every context busy" true;
        end;
      end;
    end;
    assert hit = whole_hit & claimed = whole_claimed & lost = whole_lost
      "S3 decides otherwise than the whole detection would";
    if s2.full & hit != NO_CONTEXT & (s3_write[hit] | s3_touch[hit]) then
      cover "detection decided on the tag the detection ahead just wrote" true;
    end;
    if s2.full & release != NO_CONTEXT & claimed = release then
      cover "claim takes a context released in the same cycle" true;
    end;
    if s2.full & hit != NO_CONTEXT & tags[hit].synced & retag_near(s2.bin, s2.level, tags[hit].bin, tags[hit].level) then
      cover "context past its sync word keeps its bin" true;
    end;
    if sync != NO_CONTEXT then
      whole[sync].synced := true;
    end;

    -- TAGS
    for k: context_t do
      alias tag: tags[k] do
        if claimed = k then
          tag.valid := true;
          tag.new := true;
          tag.ready := false;
          tag.synced := false;
          tag.bin := s2.bin;
          tag.level := s2.level;
          tag.last := s2.lag;
          tag.owner := s2.frame;
          tag.settle := 0;
        else
          if update & hit = k then
            tag.bin := s2.bin;
            tag.level := s2.level;
          end;
          if hit = k then
            tag.last := s2.lag;
          end;
          if init = k then
            tag.new := false;
          end;
          if sync = k then
            tag.synced := true;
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
      s3_write[k] := (update & hit = k) | (FAULT != 5 & claimed = k);
      s3_touch[k] := hit = k | claimed = k;
      s2_tag[k] := next_tag[k];
    end;
    s2_ahead := next_ahead;
    s2 := s1;
    s1 := next1;

    -- writer access ends the tick
    if write then
      since_write := 0;
      if fill < FILL_TICKS then
        fill := fill + 1;
      end;
      for k: context_t do
        if !isundefined(tags[k].last) & tags[k].last < AGE_TOP then
          tags[k].last := tags[k].last + 1;
        end;
        if !isundefined(whole[k].last) & whole[k].last < AGE_TOP then
          whole[k].last := whole[k].last + 1;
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

    for k: context_t do
      assert tags[k].valid = whole[k].valid
             & tags[k].synced = whole[k].synced
             & (tags[k].valid -> tags[k].bin = whole[k].bin & tags[k].level = whole[k].level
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

invariant "no two contexts hold one frame"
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
