// Per-context staging, commit engine and host FIFO of finished frames.
module frame_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // staging writes from the demodulator
  input  logic              stage_wr_en,
  input  logic [8:0]        stage_wr_addr,
  input  logic [31:0]       stage_wr_data,
  input  logic [31:0]       stage_wr_bm,
  // commit requests
  input  logic              commit_valid,
  input  logic [2:0]        commit_ctx,
  input  logic [31:0]       commit_header0,
  input  logic [31:0]       commit_header1,
  output logic              commit_done,
  output logic [2:0]        commit_done_ctx,
  output logic              frame_pulse,
  // host read side
  output logic [9:0]        fifo_words,     // whole visible words
  input  logic              fifo_rd_en,
  input  logic              fifo_rd_next,   // 0 the head word, 1 the word after it
  output logic [31:0]       fifo_rd_data,   // second cycle after fifo_rd_en
  input  logic              fifo_pop,
  // march ports
  input  logic              bist_own,
  input  logic              queue0_bist_en,
  input  logic              queue0_bist_wr_en,
  input  logic [8:0]        queue0_bist_wr_addr,
  input  logic [31:0]       queue0_bist_wr_data,
  input  logic              queue0_bist_rd_en,
  input  logic [8:0]        queue0_bist_rd_addr,
  output logic [31:0]       queue0_dout,
  input  logic              queue1_bist_en,
  input  logic              queue1_bist_wr_en,
  input  logic [8:0]        queue1_bist_wr_addr,
  input  logic [31:0]       queue1_bist_wr_data,
  input  logic              queue1_bist_rd_en,
  input  logic [8:0]        queue1_bist_rd_addr,
  output logic [31:0]       queue1_dout
);

  typedef enum logic [1:0] {
    IDLE,
    ROOM,
    COPY,
    DONE
  } engine_state_t;

  // REQUEST QUEUE
  // Eight entries suffice because a context stays busy until its commit is done.
  logic [3:0]  request_count;
  logic [2:0]  request_wr_ptr;
  logic [2:0]  request_rd_ptr;
  logic [7:0][66:0] request_entry;    // context, header 0, header 1
  logic        request_push;
  logic        request_pop;

  // COMMIT ENGINE
  engine_state_t state;
  logic          engine_active;
  logic          engine_clk;
  logic [6:0]    copy_index;     // FIFO word of the record being written
  logic [8:0]    write_base;     // first word after the visible records
  logic [8:0]    read_ptr;       // head word
  logic [2:0]    head_ctx;
  logic [31:0]   head_header0;
  logic [31:0]   head_header1;
  logic [8:0]    head_length;
  logic [6:0]    payload_words;
  logic [6:0]    last_index;
  logic [6:0]    record_words;
  logic [9:0]    free_words;
  logic [3:0]    lane_valid;
  logic [31:0]   payload_mask;

  // MACRO PORTS
  logic          staging_rd_en;
  logic [8:0]    staging_rd_addr;
  logic [31:0]   staging_rd_data;
  logic          fifo_wr_en;
  logic [8:0]    fifo_wr_addr;
  logic [31:0]   fifo_wr_data;
  logic [8:0]    fifo_rd_addr;

  // REQUEST STORAGE
  assign request_push = commit_valid & (request_count != 4'd8);
  assign request_pop  = (state == DONE);

  for (genvar entry = 0; entry < 8; entry++) begin : g_request
    logic        entry_load;
    logic        entry_clk;
    logic [66:0] entry_data;

    assign entry_load = request_push & (request_wr_ptr == entry);

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {commit_ctx, commit_header0, commit_header1};
    end

    assign request_entry[entry] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count  <= 4'd0;
      request_wr_ptr <= 3'd0;
    end else begin
      if (request_push) begin
        request_wr_ptr <= request_wr_ptr + 3'd1;
      end
      if (request_push & ~request_pop) begin
        request_count <= request_count + 4'd1;
      end else if (request_pop & ~request_push) begin
        request_count <= request_count - 4'd1;
      end
    end
  end

  // HEAD REQUEST
  // The head entry and its sizes are registered as the engine leaves IDLE, so
  // the copy cycles see flops rather than the eight-way entry mux.
  logic [66:0] head_entry;
  logic [8:0]  entry_length;
  logic [6:0]  entry_payload_words;

  assign head_entry          = request_entry[request_rd_ptr];
  assign entry_length        = head_entry[40:32];
  assign entry_payload_words = 7'((10'(entry_length) + 10'd3) >> 2);
  assign head_length         = head_header0[8:0];
  assign free_words          = 10'd512 - fifo_words;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ctx      <= 3'd0;
      head_header0  <= 32'd0;
      head_header1  <= 32'd0;
      payload_words <= 7'd0;
      last_index    <= 7'd0;
      record_words  <= 7'd0;
    end else if (state == IDLE) begin
      {head_ctx, head_header0, head_header1} <= head_entry;
      payload_words <= entry_payload_words;
      last_index    <= entry_payload_words + 7'd1;
      record_words  <= entry_payload_words + 7'd2;
    end
  end

  // ENGINE CLOCK
  assign engine_active = (state != IDLE) | (request_count != 4'd0);

  clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (engine_active),
    .test_enable(scan_en),
    .gclk       (engine_clk)
  );

  // ENGINE SEQUENCE
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      copy_index     <= 7'd0;
      write_base     <= 9'd0;
      request_rd_ptr <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request_count != 4'd0) begin
            state <= ROOM;
          end
        end
        ROOM: begin
          copy_index <= 7'd0;
          if (10'(record_words) <= free_words) begin
            state <= COPY;
          end
        end
        COPY: begin
          copy_index <= copy_index + 7'd1;
          if (copy_index == last_index) begin
            state <= DONE;
          end
        end
        DONE: begin
          write_base     <= write_base + 9'(record_words);
          request_rd_ptr <= request_rd_ptr + 3'd1;
          state          <= IDLE;
        end
      endcase
    end
  end

  // The request storage has no reset, so the context is held at 0 between pulses.
  assign commit_done     = (state == DONE);
  assign commit_done_ctx = commit_done ? head_ctx : 3'd0;
  assign frame_pulse     = (state == DONE);

  // VISIBLE WORDS AND HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_words <= 10'd0;
      read_ptr   <= 9'd0;
    end else begin
      if (fifo_pop) begin
        read_ptr <= read_ptr + 9'd1;
      end
      if (request_pop) begin
        fifo_words <= fifo_words + 10'(record_words) - 10'(fifo_pop);
      end else if (fifo_pop) begin
        fifo_words <= fifo_words - 10'd1;
      end
    end
  end

  // STAGING READ
  // The staging word read in copy cycle c lands in the capture register for
  // cycle c + 2, which is exactly where it goes behind the two header words.
  assign staging_rd_en   = (state == COPY) & (copy_index < payload_words);
  assign staging_rd_addr = {head_ctx, copy_index[5:0]};

  // FIFO WRITE
  // Bytes past the frame's length in the last word are stale staging data,
  // so they are cleared to give the zero padding.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = (head_length[1:0] == 2'd0) | (2'(lane) < head_length[1:0]);
    end
  end

  assign payload_mask = (copy_index == last_index) ? {{8{lane_valid[3]}}, {8{lane_valid[2]}},
                                                      {8{lane_valid[1]}}, {8{lane_valid[0]}}}
                                                   : {32{1'b1}};

  assign fifo_wr_en   = (state == COPY);
  assign fifo_wr_addr = write_base + 9'(copy_index);

  always_comb begin
    case (copy_index)
      7'd0:    fifo_wr_data = head_header0;
      7'd1:    fifo_wr_data = head_header1;
      default: fifo_wr_data = staging_rd_data & payload_mask;
    endcase
  end

  assign fifo_rd_addr = read_ptr + 9'(fifo_rd_next);

  // MACROS
  sram_2p_512x32 u_queue0 (
    .clk         (clk),
    .bist_own    (bist_own),
    .wr_en       (stage_wr_en),
    .wr_addr     (stage_wr_addr),
    .wr_data     (stage_wr_data),
    .wr_bm       (stage_wr_bm),
    .rd_en       (staging_rd_en),
    .rd_addr     (staging_rd_addr),
    .rd_data     (staging_rd_data),
    .bist_en     (queue0_bist_en),
    .bist_wr_en  (queue0_bist_wr_en),
    .bist_wr_addr(queue0_bist_wr_addr),
    .bist_wr_data(queue0_bist_wr_data),
    .bist_rd_en  (queue0_bist_rd_en),
    .bist_rd_addr(queue0_bist_rd_addr)
  );

  sram_2p_512x32 u_queue1 (
    .clk         (clk),
    .bist_own    (bist_own),
    .wr_en       (fifo_wr_en),
    .wr_addr     (fifo_wr_addr),
    .wr_data     (fifo_wr_data),
    .wr_bm       ({32{1'b1}}),
    .rd_en       (fifo_rd_en),
    .rd_addr     (fifo_rd_addr),
    .rd_data     (fifo_rd_data),
    .bist_en     (queue1_bist_en),
    .bist_wr_en  (queue1_bist_wr_en),
    .bist_wr_addr(queue1_bist_wr_addr),
    .bist_wr_data(queue1_bist_wr_data),
    .bist_rd_en  (queue1_bist_rd_en),
    .bist_rd_addr(queue1_bist_rd_addr)
  );

  assign queue0_dout = staging_rd_data;
  assign queue1_dout = fifo_rd_data;

endmodule
