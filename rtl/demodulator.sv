// Time-shared demodulator for eight frame contexts.
module demodulator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pause,          // serve no context

  // contexts
  input  logic [7:0]       ctx_valid,
  input  logic [7:0]       ctx_ready,
  input  logic [7:0]       ctx_new,
  input  logic [7:0][4:0]  ctx_bin,
  input  logic [7:0][7:0]  ctx_level,
  input  logic [7:0][9:0]  ctx_start,
  output logic [7:0]       ctx_init,
  output logic [7:0]       ctx_release,
  output logic [7:0]       ctx_synced,
  input  logic [7:0]       ctx_live,
  input  logic [7:0][9:0]  ctx_last,
  output logic [7:0]       ctx_ended,
  input  logic [7:0]       ctx_alternate,
  output logic [7:0]       ctx_retry,
  input  logic [31:0]      tick_count,

  // ring
  output logic             dm_req,
  output logic [9:0]       dm_addr,
  input  logic             dm_grant,
  input  logic [127:0]     dm_data,
  input  logic             dm_valid,

  // staging
  output logic             stage_wr_en,
  output logic [8:0]       stage_wr_addr,
  output logic [31:0]      stage_wr_data,
  output logic [31:0]      stage_wr_bm,

  // commit
  output logic             commit_valid,
  output logic [2:0]       commit_ctx,
  output logic [31:0]      commit_header0,
  output logic [31:0]      commit_header1,
  input  logic             commit_done,
  input  logic [2:0]       commit_done_ctx,

  // counted events
  output logic             crc_error_pulse,
  output logic             overrun_pulse,
  output logic             nosync_pulse,

  // march port of the context macro
  input  logic             bist_own,
  input  logic             context_bist_en,
  input  logic             context_bist_men,
  input  logic             context_bist_wen,
  input  logic             context_bist_ren,
  input  logic [5:0]       context_bist_addr,
  input  logic [63:0]      context_bist_din,
  input  logic [63:0]      context_bist_bm,
  output logic [63:0]      context_dout
);

  localparam logic [1:0]  IDLE = 2'd0;
  localparam logic [1:0]  RUN = 2'd1;
  localparam logic [1:0]  STORE = 2'd2;

  localparam logic [9:0]  OVERRUN_DISTANCE = 10'd1008;
  localparam logic [9:0]  STALE_DISTANCE = 10'd134;     // 63 ticks past a detection whose start is 71 words before it
  localparam logic [9:0]  BEHIND_DISTANCE = 10'd896;    // a retried replay starts up to 121 ticks before the last detection
  localparam int          ARRIVAL_BITS = 16;            // arrival bits kept for the duplicate test
  localparam logic [ARRIVAL_BITS-1:0] DUPLICATE_TICKS = 2;
  localparam logic [63:0] INIT_WORD0 = 64'h0040_0000_0000_0000;  // window length 4
  localparam int          MAGNITUDE_SHIFT = 3;          // the averages span about 2^3 chips
  localparam logic [7:0]  WEAK_LIMIT = 8'd64;

  // CLOCK GATE
  logic       gclk;
  logic [1:0] slot_state;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     ((|ctx_valid) | (slot_state != IDLE)),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // CONTEXT MACRO
  logic        context_men;
  logic        context_wen;
  logic        context_ren;
  logic [5:0]  context_addr;
  logic [63:0] context_din;

  sram_1p_64x64 u_context (
    .clk       (clk),
    .bist_own  (bist_own),
    .men       (context_men),
    .wen       (context_wen),
    .ren       (context_ren),
    .addr      (context_addr),
    .din       (context_din),
    .bm        ({64{1'b1}}),
    .dout      (context_dout),
    .bist_en   (context_bist_en),
    .bist_men  (context_bist_men),
    .bist_wen  (context_bist_wen),
    .bist_ren  (context_bist_ren),
    .bist_addr (context_bist_addr),
    .bist_din  (context_bist_din),
    .bist_bm   (context_bist_bm)
  );

  // PER-CONTEXT FLAGS
  // A new context's pointer follows its start until its first slot, so the
  // scan reads one pointer a context.
  logic [7:0][9:0] read_pointer;    // next ring word to read, modulo 1024
  logic [7:0]      committing;

  // ROUND-ROBIN SCAN
  logic [2:0] slot_context;
  logic [2:0] scan_index;
  logic [2:0] candidate;
  logic [9:0] candidate_pointer;
  logic       candidate_valid;
  logic [9:0] scan_distance;
  logic       scan_eligible;

  logic       scan_live;
  logic       scan_overrun;

  // The pointer is kept modulo 1024, so overrun is tested on every visit of
  // the scan, paused or not: a test only at slot start would miss a context
  // that a long pause left a whole ring behind.
  assign scan_distance = tick_count[9:0] - read_pointer[scan_index];
  assign scan_live     = ctx_valid[scan_index] & ctx_ready[scan_index] & ~committing[scan_index]
                       & ~ctx_release[scan_index] & ~ctx_retry[scan_index]
                       & ~((slot_state != IDLE) & (slot_context == scan_index));
  assign scan_overrun  = scan_live & (scan_distance >= OVERRUN_DISTANCE) & (scan_distance != 10'h3FF);
  assign scan_eligible = scan_live & ~pause & (scan_distance < OVERRUN_DISTANCE) & (scan_distance != 10'd0);

  // SLOT START
  logic [9:0] candidate_distance;
  logic       consume;
  logic       overrun;

  assign candidate_distance = tick_count[9:0] - candidate_pointer;
  assign consume = (slot_state == IDLE) & candidate_valid & ~bist_own & ~pause;
  assign overrun = candidate_distance >= OVERRUN_DISTANCE;

  // DATAPATH AND DECODER
  logic [9:0]   slot_pointer;
  logic         slot_new;
  logic [2:0]   load_step;
  logic [1:0]   store_step;
  logic         ring_done;
  logic         engine_started;
  logic [63:0]  load_data;
  logic [63:0]  init_data;
  logic         load_word0;
  logic         load_word1;
  logic         load_word2;
  logic         load_word3;
  logic         engine_start;
  logic         engine_done;
  logic [63:0]  store_word0;
  logic [63:0]  store_word1;
  logic [63:0]  store_word2;
  logic [36:0]  store_frame;
  logic [11:0]  store_dprev;
  logic [7:0]   fine_offset;
  logic [4:0]   bin_used;
  logic         hunting;
  logic         chip_valid;
  logic         chip_value;
  logic         chip_word;
  logic [7:0]   chip_magnitude;
  logic         resync;
  logic         resume;
  logic         hunt_short;
  logic         result_commit;
  logic         result_fail;
  logic         result_nosync;
  logic         result_duplicate;
  logic         sync_found;
  logic         duplicate;
  logic         finished;
  logic         frozen;
  logic [8:0]   frame_length;
  logic [1:0]   frame_mode;

  // A new context takes fixed initial words in the load cycles instead of macro data.
  assign init_data = (load_step == 3'd2) ? INIT_WORD0 : 64'd0;
  assign load_data = slot_new ? init_data : context_dout;
  assign load_word0 = (slot_state == RUN) & (load_step == 3'd2);
  assign load_word1 = (slot_state == RUN) & (load_step == 3'd3);
  assign load_word2 = (slot_state == RUN) & (load_step == 3'd4);
  assign load_word3 = (slot_state == RUN) & (load_step == 3'd5);
  assign engine_start = (slot_state == RUN) & ~engine_started & ring_done & (load_step >= 3'd4);

  // The decoder holds the previous context's state until word 3 has loaded.
  assign frozen = finished & (load_step == 3'd6);

  demod_datapath #(
    .BINS(makalu_pkg::BINS)
  ) u_datapath (
    .clk         (gclk),
    .rst_n       (rst_n),
    .load_word0  (load_word0),
    .load_word1  (load_word1),
    .load_word3  (load_word3),
    .load_data   (load_data),
    .bin_now     (ctx_bin[slot_context]),
    .store_word0 (store_word0),
    .store_word1 (store_word1),
    .store_dprev (store_dprev),
    .fine_offset (fine_offset),
    .bin_used    (bin_used),
    .samples_load(dm_valid),
    .samples_data(dm_data),
    .start       (engine_start),
    .frozen      (frozen),
    .done        (engine_done),
    .hunting     (hunting),
    .chip_valid  (chip_valid),
    .chip_value  (chip_value),
    .chip_word   (chip_word),
    .chip_magnitude(chip_magnitude)
  );

  demod_decoder u_decoder (
    .clk          (gclk),
    .rst_n        (rst_n),
    .load_word2   (load_word2),
    .load_word3   (load_word3),
    .load_data    (load_data),
    .store_word2  (store_word2),
    .store_word3  (store_frame),
    .chip_valid   (chip_valid),
    .chip_value   (chip_value),
    .chip_word    (chip_word),
    .hunting      (hunting),
    .finished     (finished),
    .sync_found   (sync_found),
    .resync       (resync),
    .resume       (resume),
    .hunt_short   (hunt_short),
    .duplicate    (duplicate),
    .tick_count   (tick_count),
    .slot_pointer (slot_pointer),
    .slot_context (slot_context),
    .stage_wr_en  (stage_wr_en),
    .stage_wr_addr(stage_wr_addr),
    .stage_wr_data(stage_wr_data),
    .stage_wr_bm  (stage_wr_bm),
    .result_commit(result_commit),
    .result_fail  (result_fail),
    .result_nosync(result_nosync),
    .result_duplicate(result_duplicate),
    .frame_length (frame_length),
    .frame_mode   (frame_mode),
    .arrival      (commit_header1)
  );

  // ENDED FRAMES
  // Past the sync word a chip whose discriminator lies under half its average
  // at the sync word is weak, and the rate of weak chips is averaged. A synced
  // context whose weak rate passes a quarter, or that sees the sync word again,
  // absorbs no more detections, so the next frame claims its own context
  // although this one decodes on to its CRC. A later frame's tone on this bin
  // leaves the average up but makes every other chip weak.
  logic [7:0]      magnitude;
  logic [6:0]      reference;          // half the average at the sync word
  logic [7:0][7:0] weak_rate;          // one register a context
  logic [8:0]      magnitude_step;
  logic [7:0]      magnitude_next;
  logic [8:0]      weak_step;
  logic            slot_resync;
  logic [7:0]      ended;

  assign magnitude_step = 9'(signed'({1'b0, chip_magnitude} - {1'b0, magnitude}) >>> MAGNITUDE_SHIFT);
  assign magnitude_next = magnitude + magnitude_step[7:0];
  assign weak_step = 9'(signed'({1'b0, {8{chip_magnitude < {1'b0, reference}}}} - {1'b0, weak_rate[slot_context]})
                        >>> MAGNITUDE_SHIFT);
  assign ctx_ended = ended;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      reference <= '0;
      weak_rate <= '0;
      slot_resync <= 1'b0;
    end else begin
      if (load_word3) begin
        magnitude <= load_data[44:37];
        reference <= load_data[51:45];
        slot_resync <= 1'b0;
      end else if (chip_valid) begin
        magnitude <= magnitude_next;
        if (hunting) begin
          reference <= magnitude_next[7:1];
        end else begin
          weak_rate[slot_context] <= weak_rate[slot_context] + weak_step[7:0];
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (ctx_init[k] || (resume && (slot_context == 3'(k)))) begin
          weak_rate[k] <= '0;
        end
      end
      if (resync) begin
        slot_resync <= 1'b1;
      end
    end
  end

  // DUPLICATE TEST
  // A context that has passed its sync keeps the low bits of its arrival and
  // the size of its fine offset there until it is released. A new sync within
  // two ticks of one of them is the same frame seen again. The new context
  // takes the frame from a holder that is not committing when its fine offset
  // is smaller. With equal offsets it takes the frame when it is live and the
  // holder is not, or when it is stronger and not less live. The holders are
  // then released, and otherwise the new context is dropped. Neither counts.
  // The carrier loop of a context hunting off the frame's bin runs towards
  // its limit, so the tag nearest the carrier keeps the frame, whichever
  // context reached the sync word first and whatever claimed it. A hunt of
  // under 16 chips before the sync has hardly moved its loop, so its size
  // counts as the largest, and a context claimed that late takes no frame
  // from one that hunted longer.
  logic [7:0]                   synced;
  logic [7:0][ARRIVAL_BITS-1:0] synced_arrival;
  logic [7:0][6:0]              synced_fine;
  logic [6:0]                   fine_size;
  logic [6:0]                   sync_size;
  logic                         short_at_sync;    // hunt_short of the sync's chip
  logic [ARRIVAL_BITS-1:0]      arrival_plus;     // new arrival plus the span
  logic [7:0]                   arrival_near;
  logic [7:0]                   holders;
  logic [7:0]                   yields;           // holder that gives way to the slot's context
  logic [7:0]                   replace;

  // (plus - stored) mod 2^ARRIVAL_BITS is at most 4 when the low three bits
  // differ by at most 4 and the upper difference is zero. As in the
  // scheduler's window test, a zero upper sum fixes every carry from the bits
  // below it, so no carry chain is needed.
  function automatic logic near(input logic [ARRIVAL_BITS-1:0] plus, input logic [ARRIVAL_BITS-1:0] stored);
    logic [3:0]              low;
    logic [ARRIVAL_BITS-4:0] upper_a;
    logic [ARRIVAL_BITS-4:0] upper_b;
    logic [ARRIVAL_BITS-4:0] carry;
    low     = {1'b0, plus[2:0]} - {1'b0, stored[2:0]};
    upper_a = plus[ARRIVAL_BITS-1:3];
    upper_b = ~stored[ARRIVAL_BITS-1:3];
    carry   = {upper_a[ARRIVAL_BITS-5:0] | upper_b[ARRIVAL_BITS-5:0], ~low[3]};
    return (&(~(upper_a ^ upper_b ^ carry))) & (low[2:0] <= {DUPLICATE_TICKS[1:0], 1'b0});
  endfunction

  assign arrival_plus = commit_header1[ARRIVAL_BITS-1:0] + DUPLICATE_TICKS;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      arrival_near[k] = near(arrival_plus, synced_arrival[k]);
    end
  end

  // The slot's context is fixed from the first load, and its fine offset
  // holds from the chip before the sync, so the comparison is registered.
  assign fine_size = fine_offset[7] ? 7'(-fine_offset) : fine_offset[6:0];
  assign sync_size = fine_size | {7{hunt_short}};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      yields <= '0;
      short_at_sync <= 1'b0;
    end else begin
      short_at_sync <= hunt_short;
      for (int k = 0; k < 8; k++) begin
        yields[k] <= ~committing[k]
                   & ((sync_size < synced_fine[k])
                    | ((sync_size == synced_fine[k])
                     & ((ctx_live[slot_context] & ~ctx_live[k])
                      | ((ctx_level[slot_context] > ctx_level[k]) & (ctx_live[slot_context] | ~ctx_live[k])))));
      end
    end
  end

  // STALE CONTEXTS
  // A hunting context that no detection has joined for the scheduler's live
  // span is released with a NO_SYNC count once its replay has passed the word
  // of that span's end. A context claimed by noise, a tone or a frame that has
  // ended is so freed before it can take the next frame's sync word, also when
  // PAUSE has held its replay back. The release waits for the next visit when
  // a slot start or end needs the cycle.
  logic [9:0] stale_distance;
  logic       scan_stale;

  assign stale_distance = read_pointer[scan_index] - ctx_last[scan_index];
  assign scan_stale = scan_live & ~synced[scan_index] & ~ctx_live[scan_index]
                    & (stale_distance >= STALE_DISTANCE) & (stale_distance < BEHIND_DISTANCE)
                    & ~(consume & (candidate == scan_index))
                    & ~((slot_state == STORE) & (store_step == 2'd3));

  assign holders   = synced & arrival_near;
  assign duplicate = sync_found & |(holders & ~yields);
  assign replace   = (sync_found & ~duplicate) ? holders : '0;
  assign ctx_synced = synced;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= '0;
      synced_arrival <= '0;
      synced_fine <= '0;
      ended <= '0;
    end else begin
      if ((slot_state == STORE) && (store_step == 2'd3) && !hunting && !finished
          && (slot_resync || resync || (weak_rate[slot_context] > WEAK_LIMIT))) begin
        ended[slot_context] <= 1'b1;
      end
      for (int k = 0; k < 8; k++) begin
        if (ctx_release[k] || (resume && (slot_context == 3'(k)))) begin
          ended[k] <= 1'b0;
        end
        if (ctx_release[k] || (resume && (slot_context == 3'(k)))) begin
          synced[k] <= 1'b0;
        end else if (sync_found && !duplicate && slot_context == 3'(k)) begin
          synced[k] <= 1'b1;
          synced_arrival[k] <= commit_header1[ARRIVAL_BITS-1:0];
          synced_fine[k] <= fine_size | {7{short_at_sync}};
        end
      end
    end
  end

  // COMMIT HEADER
  // The datapath stops when the frame ends, so these fields hold their values
  // at the last CRC until the next slot loads.
  assign commit_header0 = {ctx_level[slot_context], fine_offset, bin_used, frame_mode, frame_length};

  // STORE DATA
  always_comb begin
    case (context_addr[1:0])
      2'd0: context_din = store_word0;
      2'd1: context_din = store_word1;
      2'd2: context_din = store_word2;
      default: context_din = {store_dprev, reference, magnitude, store_frame};
    endcase
  end

  // SLOT SEQUENCE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= IDLE;
      slot_context <= '0;
      slot_pointer <= '0;
      slot_new <= 1'b0;
      load_step <= '0;
      store_step <= '0;
      ring_done <= 1'b0;
      engine_started <= 1'b0;
      scan_index <= '0;
      candidate <= '0;
      candidate_pointer <= '0;
      candidate_valid <= 1'b0;
      read_pointer <= '0;
      committing <= '0;
      context_men <= 1'b0;
      context_wen <= 1'b0;
      context_ren <= 1'b0;
      context_addr <= '0;
      dm_req <= 1'b0;
      dm_addr <= '0;
      ctx_init <= '0;
      ctx_release <= '0;
      ctx_retry <= '0;
      commit_valid <= 1'b0;
      commit_ctx <= '0;
      crc_error_pulse <= 1'b0;
      overrun_pulse <= 1'b0;
      nosync_pulse <= 1'b0;
    end else begin
      ctx_init <= '0;
      ctx_release <= '0;
      ctx_retry <= '0;
      commit_valid <= 1'b0;
      crc_error_pulse <= 1'b0;
      overrun_pulse <= 1'b0;
      nosync_pulse <= 1'b0;

      // scan for the next eligible context; none is held while paused
      scan_index <= scan_index + 3'd1;
      if (pause) begin
        candidate_valid <= 1'b0;
      end else if (!candidate_valid && scan_eligible && !replace[scan_index] && !scan_stale) begin
        candidate <= scan_index;
        candidate_pointer <= read_pointer[scan_index];
        candidate_valid <= 1'b1;
      end

      // An overrun found by the scan waits for its next visit if a slot
      // start reports one in the same cycle.
      if (scan_overrun && !(consume && overrun)) begin
        ctx_release[scan_index] <= 1'b1;
        overrun_pulse <= 1'b1;
        if (candidate_valid && (candidate == scan_index)) begin
          candidate_valid <= 1'b0;
        end
      end

      // A hunt that holds an alternate bin starts again there instead.
      if (scan_stale) begin
        ctx_release[scan_index] <= ~ctx_alternate[scan_index];
        ctx_retry[scan_index] <= ctx_alternate[scan_index];
        nosync_pulse <= ~ctx_alternate[scan_index];
        if (candidate_valid && (candidate == scan_index)) begin
          candidate_valid <= 1'b0;
        end
      end

      // new contexts
      for (int k = 0; k < 8; k++) begin
        if (ctx_new[k] && !((slot_state != IDLE) && (slot_context == 3'(k)))) begin
          read_pointer[k] <= ctx_start[k];
        end
      end

      // ring read
      if (dm_req && dm_grant) begin
        dm_req <= 1'b0;
      end
      if (dm_valid) begin
        ring_done <= 1'b1;
      end

      case (slot_state)
        IDLE: begin
          if (consume) begin
            candidate_valid <= 1'b0;
            scan_index <= candidate + 3'd1;
            if (overrun) begin
              ctx_release[candidate] <= 1'b1;
              overrun_pulse <= 1'b1;
            end else begin
              slot_state <= RUN;
              slot_context <= candidate;
              slot_pointer <= candidate_pointer;
              slot_new <= ctx_new[candidate];
              ctx_init[candidate] <= ctx_new[candidate];
              load_step <= '0;
              ring_done <= 1'b0;
              engine_started <= 1'b0;
              dm_req <= 1'b1;
              dm_addr <= candidate_pointer;
              context_men <= ~ctx_new[candidate];
              context_ren <= 1'b1;
              context_wen <= 1'b0;
              context_addr <= {candidate, 3'd0};
            end
          end
        end

        RUN: begin
          if (load_step != 3'd6) begin
            load_step <= load_step + 3'd1;
          end
          if (load_step < 3'd3) begin
            context_addr <= {slot_context, load_step + 3'd1};
          end else begin
            context_men <= 1'b0;
          end
          if (engine_start) begin
            engine_started <= 1'b1;
          end
          if (engine_started && engine_done) begin
            slot_state <= STORE;
            store_step <= '0;
            context_men <= 1'b1;
            context_wen <= 1'b1;
            context_ren <= 1'b0;
            context_addr <= {slot_context, 3'd0};
          end
        end

        default: begin
          store_step <= store_step + 2'd1;
          if (store_step != 2'd3) begin
            context_addr <= {slot_context, 1'b0, store_step + 2'd1};
          end else begin
            context_men <= 1'b0;
            context_wen <= 1'b0;
            slot_state <= IDLE;
            read_pointer[slot_context] <= slot_pointer + 10'd2;
            if (result_commit) begin
              commit_valid <= 1'b1;
              commit_ctx <= slot_context;
              committing[slot_context] <= 1'b1;
            end
            if (result_fail || result_duplicate || (result_nosync && !ctx_alternate[slot_context])) begin
              ctx_release[slot_context] <= 1'b1;
            end
            ctx_retry[slot_context] <= result_nosync & ctx_alternate[slot_context];
            crc_error_pulse <= result_fail;
            nosync_pulse <= result_nosync & ~ctx_alternate[slot_context];
          end
        end
      endcase

      // contexts whose frame the slot's context took
      for (int k = 0; k < 8; k++) begin
        if (replace[k]) begin
          ctx_release[k] <= 1'b1;
        end
      end
      if (candidate_valid && replace[candidate]) begin
        candidate_valid <= 1'b0;
      end

      // a committed frame has been copied
      if (commit_done) begin
        ctx_release[commit_done_ctx] <= 1'b1;
        committing[commit_done_ctx] <= 1'b0;
      end
    end
  end

  // SERVICE RULE
  // A slot starts only on a context whose tag is complete, so it never
  // initializes from the previous frame's bin or start.
  always_ff @(posedge clk) begin
    if (slot_state == IDLE && consume && !overrun) begin
      assert (ctx_valid[candidate] && ctx_ready[candidate]);
    end
  end

endmodule
