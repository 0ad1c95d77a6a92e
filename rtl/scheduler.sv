// Scheduler: merges detections into eight context tags.
module scheduler (
  input  logic             clk,
  input  logic             rst_n,

  // detections
  input  logic             det_valid,
  input  logic [4:0]       det_bin,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             det_mode,        // merge ignores the mode
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]       det_level,
  input  logic [31:0]      det_tick,
  input  logic [31:0]      tick_count,
  input  logic [7:0]       ticks_written,
  input  logic             pause,           // replay held, scores stay

  // contexts
  output logic [7:0]       ctx_valid,
  output logic [7:0]       ctx_ready,
  output logic [7:0]       ctx_new,
  output logic [7:0][4:0]  ctx_bin,
  output logic [7:0][7:0]  ctx_level,
  output logic [7:0][9:0]  ctx_start,       // replay start in the ring
  output logic [7:0][9:0]  ctx_last,        // replay start of the last detection that claimed or moved it
  input  logic [7:0]       ctx_init,
  input  logic [7:0]       ctx_release,
  input  logic [7:0]       ctx_synced,      // sync word found, the frame is fixed
  output logic [7:0]       ctx_live,        // claimed or moved within LIVE_TICKS
  input  logic [7:0]       ctx_ended,       // synced frame's signal gone or a new sync seen
  output logic [7:0]       ctx_alternate,   // an alternate bin is held for a second hunt
  input  logic [7:0]       ctx_retry,       // hunt again from the start at the alternate bin
  output logic             lost_pulse
);

  localparam int CONTEXTS = 8;
  localparam logic [5:0]  BIN_SPAN    = 6'd2;    // bins either side of the tag that may move it
  localparam logic [5:0]  ABSORB_SPAN = 6'd13;   // bins either side that a frame's detections reach
  localparam logic [5:0]  TICK_WINDOW = 6'd40;   // ticks after the last matching detection
  localparam logic [5:0]  HUNT_WINDOW = 6'd63;   // the same for a hunting tag's near detections
  localparam logic [5:0]  LIVE_TICKS  = 6'd63;
  localparam logic [31:0] START_LEAD  = 32'd71;  // words before the detection
  localparam logic [7:0]  CLAMP_WORDS = 8'd71;
  localparam logic [6:0]  HUNT_SPAN   = 7'd121;  // ticks from the claim to the last word a hunt reaches
  localparam logic [6:0]  SPAN_TOP    = 7'd127;

  // bin - tag + span lies in -31 to 44, which seven bits hold without
  // aliasing into 0 to 26.
  function automatic logic bins_within(input logic [4:0] bin, input logic [4:0] tag, input logic [5:0] span);
    logic [6:0] offset;
    offset = {2'b0, bin} - {2'b0, tag} + {1'b0, span};
    return offset <= {span, 1'b0};
  endfunction

  // The window test needs no carry chain. tick - last is at most the window
  // when the low six bits differ by at most the window and the upper
  // difference is zero. An upper sum of zero fixes the carry into every bit
  // from the bit below it, so each bit is checked alone.
  function automatic logic ticks_near(input logic [31:0] tick, input logic [31:0] last, input logic [5:0] limit);
    logic [6:0]  low;
    logic [25:0] upper_a;
    logic [25:0] upper_b;
    logic [25:0] carry;
    low     = {1'b0, tick[5:0]} - {1'b0, last[5:0]};
    upper_a = tick[31:6];
    upper_b = ~last[31:6];
    carry   = {upper_a[24:0] | upper_b[24:0], ~low[6]};
    return (&(~(upper_a ^ upper_b ^ carry))) & (low[5:0] <= limit);
  endfunction

  function automatic logic [CONTEXTS-1:0] lowest(input logic [CONTEXTS-1:0] vector);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      lowest[i] = vector[i] & ~seen;
      seen      = seen | vector[i];
    end
  endfunction

  // TICKS
  logic tick_parity;
  logic tick_step;

  assign tick_step = tick_parity != tick_count[0];

  // S1 DETECTION REGISTER
  // The tick is kept as its replay start D - 71 from here on, so the tags
  // hold starts in place of ticks and the window test compares starts, which
  // differ exactly as the ticks do.
  logic        s1_valid;
  logic [4:0]  s1_bin;
  logic [7:0]  s1_level;
  logic [31:0] s1_start;
  logic        s1_clamp;        // start before the first word written since rst_n

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_bin   <= '0;
      s1_level <= '0;
      s1_start <= '0;
      s1_clamp <= 1'b0;
    end else begin
      s1_valid <= det_valid;
      s1_bin   <= det_bin;
      s1_level <= det_level;
      s1_start <= det_tick - START_LEAD;
      s1_clamp <= ticks_written <= CLAMP_WORDS;
    end
  end

  // S2 COMPARE
  // The detection one stage ahead writes its context only at the end of this
  // cycle, so it is compared here as well and S3 substitutes that result for
  // the stale tag.
  logic [CONTEXTS-1:0][9:0]  tag_start;     // unclamped replay start in the ring
  logic [CONTEXTS-1:0][31:0] tag_last;      // start of the last matching detection
  logic [CONTEXTS-1:0][7:0]  score;         // level that an update must pass
  logic [CONTEXTS-1:0]       tag_bin_near;
  logic [CONTEXTS-1:0]       tag_bin_absorb;
  logic [CONTEXTS-1:0]       tag_tick_near;
  logic [CONTEXTS-1:0]       tag_tick_hunt;
  logic [CONTEXTS-1:0]       tag_stronger;

  logic        s2_valid;
  logic [4:0]  s2_bin;
  logic [7:0]  s2_level;
  logic [31:0] s2_start;
  logic        s2_clamp;
  logic [CONTEXTS-1:0] s2_tag_bin_near;
  logic [CONTEXTS-1:0] s2_tag_tick_near;
  logic [CONTEXTS-1:0] s2_tag_tick_hunt;
  logic [CONTEXTS-1:0] s2_tag_stronger;
  logic [CONTEXTS-1:0] s2_tag_bin_absorb;
  logic        s2_ahead_bin_near;
  logic        s2_ahead_bin_absorb;
  logic        s2_ahead_tick_near;
  logic        s2_ahead_tick_hunt;
  logic        s2_ahead_stronger;

  // A score that falls at the end of this cycle is compared as it will
  // stand in S3. A retry in this cycle writes the alternate's bin and level
  // and opens a window from now, so those are compared instead.
  logic [CONTEXTS-1:0][7:0]  score_next;
  logic [CONTEXTS-1:0][4:0]  alternate_bin;
  logic [CONTEXTS-1:0][7:0]  alternate_level;
  logic [CONTEXTS-1:0][9:0]  alternate_start;
  logic [CONTEXTS-1:0]       alternate_clamp;
  logic [CONTEXTS-1:0]       retry;
  logic [CONTEXTS-1:0][4:0]  compare_bin;
  logic [CONTEXTS-1:0][7:0]  compare_score;
  logic [31:0]               now_start;       // replay start of a detection in this tick
  logic                      now_near;
  logic                      now_hunt;

  assign retry = ctx_retry & ctx_valid & ~ctx_release;
  assign now_start = tick_count - START_LEAD;
  assign now_near = ticks_near(s1_start, now_start, TICK_WINDOW);
  assign now_hunt = ticks_near(s1_start, now_start, HUNT_WINDOW);

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      score_next[i] = (tick_step && !pause && !ctx_synced[i] && (score[i] != 8'd0)) ? score[i] - 8'd1 : score[i];
      tag_tick_near[i] = retry[i] ? now_near : ticks_near(s1_start, tag_last[i], TICK_WINDOW);
      tag_tick_hunt[i] = retry[i] ? now_hunt : ticks_near(s1_start, tag_last[i], HUNT_WINDOW);

      compare_bin[i]    = retry[i] ? alternate_bin[i] : ctx_bin[i];
      compare_score[i]  = retry[i] ? alternate_level[i] : score_next[i];
      tag_bin_near[i]   = bins_within(s1_bin, compare_bin[i], BIN_SPAN);
      tag_bin_absorb[i] = bins_within(s1_bin, compare_bin[i], ABSORB_SPAN);
      tag_stronger[i]   = s1_level > compare_score[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid           <= 1'b0;
      s2_bin             <= '0;
      s2_level           <= '0;
      s2_start           <= '0;
      s2_clamp           <= 1'b0;
      s2_tag_bin_near    <= '0;
      s2_tag_tick_near   <= '0;
      s2_tag_tick_hunt   <= '0;
      s2_tag_stronger    <= '0;
      s2_tag_bin_absorb  <= '0;
      s2_ahead_bin_near  <= 1'b0;
      s2_ahead_bin_absorb <= 1'b0;
      s2_ahead_tick_near <= 1'b0;
      s2_ahead_tick_hunt <= 1'b0;
      s2_ahead_stronger  <= 1'b0;
    end else begin
      s2_valid           <= s1_valid;
      s2_bin             <= s1_bin;
      s2_level           <= s1_level;
      s2_start           <= s1_start;
      s2_clamp           <= s1_clamp;
      s2_tag_bin_near    <= tag_bin_near;
      s2_tag_tick_near   <= tag_tick_near;
      s2_tag_tick_hunt   <= tag_tick_hunt;
      s2_tag_stronger    <= tag_stronger;
      s2_tag_bin_absorb  <= tag_bin_absorb;
      s2_ahead_bin_near  <= bins_within(s1_bin, s2_bin, BIN_SPAN);
      s2_ahead_bin_absorb <= bins_within(s1_bin, s2_bin, ABSORB_SPAN);
      s2_ahead_tick_near <= ticks_near(s1_start, s2_start, TICK_WINDOW);
      s2_ahead_tick_hunt <= ticks_near(s1_start, s2_start, HUNT_WINDOW);
      s2_ahead_stronger  <= s1_level > s2_level;
    end
  end

  // S3 DECISION
  // Releases of this cycle act first. A released context matches nothing and
  // is free for this claim.
  logic [CONTEXTS-1:0] s3_write;       // context whose bin and level the detection ahead wrote
  logic [CONTEXTS-1:0] s3_touch;       // context whose window the detection ahead moved
  logic [CONTEXTS-1:0] s3_claimed;     // context that the detection ahead claimed
  logic                s3_clamp;

  logic [CONTEXTS-1:0][6:0] hunt_age;  // ticks since the claim, saturating
  logic [CONTEXTS-1:0] live;
  logic [CONTEXTS-1:0] near;
  logic [CONTEXTS-1:0] absorb;
  logic [CONTEXTS-1:0] stronger;
  logic [CONTEXTS-1:0] window;
  logic [CONTEXTS-1:0] hunt_window;
  logic [CONTEXTS-1:0] in_span;
  logic [CONTEXTS-1:0] match;
  logic [CONTEXTS-1:0] near_match;
  logic [CONTEXTS-1:0] chosen;
  logic [CONTEXTS-1:0] free;
  logic [CONTEXTS-1:0] first_free;
  logic                update;
  logic                claim;
  logic                lost;
  logic [CONTEXTS-1:0] spare;          // hunting tags that may hold the detection as alternate
  logic [CONTEXTS-1:0] alternate;
  logic [CONTEXTS-1:0] write;
  logic [CONTEXTS-1:0] claimed;
  logic [CONTEXTS-1:0] touch;

  always_comb begin
    // A context retried in this cycle takes no detection, since its tag
    // changes at the end of it.
    live = ctx_valid & ~ctx_release & ~retry;
    for (int i = 0; i < CONTEXTS; i++) begin
      near[i]     = s3_write[i] ? s2_ahead_bin_near : s2_tag_bin_near[i];
      absorb[i]   = s3_write[i] ? s2_ahead_bin_absorb : s2_tag_bin_absorb[i];
      stronger[i] = s3_write[i] ? s2_ahead_stronger : s2_tag_stronger[i];
      window[i]   = s3_touch[i] ? s2_ahead_tick_near : s2_tag_tick_near[i];
      hunt_window[i] = s3_touch[i] ? s2_ahead_tick_hunt : s2_tag_tick_hunt[i];
      in_span[i]  = hunt_age[i] <= HUNT_SPAN;
    end

    // A synced frame takes every detection within the absorb span, since an FSK
    // frame is seen up to 50 kHz from its centre. A hunting context takes only
    // those within the bin span and up to the last word its hunt reaches, so a
    // context claimed by the last detections of a frame, a tone or noise never
    // swallows the next frame, which claims its own. Its window is the longer
    // one, since a T-mode preamble's own bins can go quiet for over 40 ticks.
    // A frame that has ended takes only its own late detections within the bin
    // span, and they no longer move its window.
    match      = live & ((hunt_window & near & in_span & ~ctx_synced)
                       | (window & ((near & ctx_synced) | (absorb & ctx_synced & ~ctx_ended))));
    near_match = match & near;
    chosen     = |near_match ? lowest(near_match) : lowest(match);
    free       = ~ctx_valid | ctx_release;
    first_free = lowest(free);

    // With every context busy, a detection within the absorb span of a hunting
    // tag is kept as that tag's alternate bin, so a frame whose tone took the
    // last context is hunted again at its own bin once the hunt at the tone fails.
    spare     = live & ~ctx_synced & absorb & in_span;
    alternate = (s2_valid & ~|match & ~|free) ? lowest(spare) : '0;

    update = s2_valid & |(chosen & near & stronger & ~ctx_synced);
    claim  = s2_valid & ~|match & |free;
    lost   = s2_valid & ~|match & ~|free;

    claimed = claim ? first_free : '0;
    write   = update ? chosen : claimed;

    // Far detections that a synced frame absorbs do not move its window, so it
    // stops absorbing once its own bin has gone quiet.
    touch   = s2_valid ? ((chosen & near & ~ctx_ended) | claimed) : '0;
  end

  // ALTERNATE BINS
  // A retry hunts from the alternate detection's replay start, with a window
  // and a hunt span that start at the retry, as if a claim had come then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_alternate   <= '0;
      alternate_bin   <= '0;
      alternate_level <= '0;
      alternate_start <= '0;
      alternate_clamp <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (ctx_release[i] || retry[i] || claimed[i]) begin
          ctx_alternate[i] <= 1'b0;
        end else if (alternate[i] && (!ctx_alternate[i] || s2_level > alternate_level[i])) begin
          ctx_alternate[i]   <= 1'b1;
          alternate_bin[i]   <= s2_bin;
          alternate_level[i] <= s2_level;
          alternate_start[i] <= s2_start[9:0];
          alternate_clamp[i] <= s2_clamp;
        end
      end
    end
  end

  // TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_valid <= '0;
      ctx_new   <= '0;
      ctx_bin   <= '0;
      ctx_level <= '0;
      tag_start <= '0;
      tag_last  <= '0;
    end else begin
      ctx_valid <= claimed | (ctx_valid & ~ctx_release);
      ctx_new   <= claimed | retry | (ctx_new & ~ctx_release & ~ctx_init);
      for (int i = 0; i < CONTEXTS; i++) begin
        if (retry[i]) begin
          ctx_bin[i]   <= alternate_bin[i];
          ctx_level[i] <= alternate_level[i];
        end else if (write[i]) begin
          ctx_bin[i]   <= s2_bin;
          ctx_level[i] <= s2_level;
        end
        if (retry[i]) begin
          tag_start[i] <= alternate_start[i];
          tag_last[i]  <= now_start;
        end
        if (claimed[i]) begin
          tag_start[i] <= s2_start[9:0];
        end
        if (touch[i]) begin
          tag_last[i] <= s2_start;
        end
      end
    end
  end

  // AGES AND SCORES
  // An age counts ticks since a detection claimed the context or moved its
  // window, and stops at LIVE_TICKS. Before the sync word the score falls a
  // level a tick, so the bin follows the frame's strongest detections of the
  // last few ticks and not one early side detection. While PAUSE holds the
  // replay the score stays, so a held tag keeps its frame's strongest
  // detection. From the sync word on the bin and level are fixed.
  logic [CONTEXTS-1:0][5:0] age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_parity <= 1'b0;
      hunt_age    <= '0;
      age         <= '0;
      score       <= '0;
    end else begin
      tick_parity <= tick_count[0];
      for (int i = 0; i < CONTEXTS; i++) begin
        if (claimed[i] || retry[i]) begin
          hunt_age[i] <= '0;
        end else if (tick_step && (hunt_age[i] != SPAN_TOP)) begin
          hunt_age[i] <= hunt_age[i] + 7'd1;
        end
        if (touch[i] || retry[i]) begin
          age[i] <= '0;
        end else if (tick_step && (age[i] != LIVE_TICKS)) begin
          age[i] <= age[i] + 6'd1;
        end
        if (retry[i]) begin
          score[i] <= alternate_level[i];
        end else if (write[i]) begin
          score[i] <= s2_level;
        end else if (tick_step && !pause && !ctx_synced[i] && (score[i] != 8'd0)) begin
          score[i] <= score[i] - 8'd1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      ctx_live[i] = ctx_valid[i] & (age[i] != LIVE_TICKS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_write   <= '0;
      s3_touch   <= '0;
      s3_claimed <= '0;
      s3_clamp   <= 1'b0;
      lost_pulse <= 1'b0;
    end else begin
      s3_write   <= write;
      s3_touch   <= touch;
      s3_claimed <= claimed;
      s3_clamp   <= s2_clamp;
      lost_pulse <= lost;
    end
  end

  // S4 REPLAY START
  // The clamp is decided from ticks_written in the detection's own cycle: a
  // word written between S1 and S4 must not lift the clamp off a start that
  // lies before the first word written since rst_n. ready follows one cycle
  // after the clamp, when the demodulator's copy of ctx_start has caught up.
  logic [CONTEXTS-1:0] clamp;
  logic [CONTEXTS-1:0] ready_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp     <= '0;
      ready_due <= '0;
      ctx_ready <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (retry[i]) begin
          clamp[i] <= alternate_clamp[i];
        end else if (s3_claimed[i]) begin
          clamp[i] <= s3_clamp;
        end
      end
      ready_due <= (s3_claimed & ~ctx_release) | retry;
      ctx_ready <= (ctx_ready | ready_due) & ~ctx_release & ~retry;
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      ctx_start[i] = clamp[i] ? 10'd0 : tag_start[i];
      ctx_last[i]  = tag_last[i][9:0];
    end
  end

endmodule
