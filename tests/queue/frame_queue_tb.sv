// Unit testbench of the frame queue: eight maximum-length frames end together and the eighth waits for room.
`timescale 1ns/1ps

module frame_queue_tb;

  localparam real CLK_HALF     = 8.695 / 2.0;   // 115 MHz
  localparam int  FIFO_WORDS   = 512;
  localparam int  CONTEXTS     = 8;
  localparam int  LONGEST      = 256;
  localparam int  BYTE_CYCLES  = 46;            // 8 bits at 20 MHz
  localparam int  HOLD_CYCLES  = 2000;
  localparam int  CYCLE_LIMIT  = 400000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stage_wr_en = 1'b0;
  logic [8:0]  stage_wr_addr = '0;
  logic [31:0] stage_wr_data = '0;
  logic [31:0] stage_wr_bm = '0;
  logic        commit_valid = 1'b0;
  logic [2:0]  commit_ctx = '0;
  logic [31:0] commit_header0 = '0;
  logic [31:0] commit_header1 = '0;
  logic        commit_done;
  logic [2:0]  commit_done_ctx;
  logic        frame_pulse;
  logic [9:0]  fifo_words;
  logic        fifo_rd_en = 1'b0;
  logic        fifo_rd_next = 1'b0;
  logic [31:0] fifo_rd_data;
  logic        fifo_pop = 1'b0;
  logic [31:0] queue0_dout;
  logic [31:0] queue1_dout;

  frame_queue dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .stage_wr_en        (stage_wr_en),
    .stage_wr_addr      (stage_wr_addr),
    .stage_wr_data      (stage_wr_data),
    .stage_wr_bm        (stage_wr_bm),
    .commit_valid       (commit_valid),
    .commit_ctx         (commit_ctx),
    .commit_header0     (commit_header0),
    .commit_header1     (commit_header1),
    .commit_done        (commit_done),
    .commit_done_ctx    (commit_done_ctx),
    .frame_pulse        (frame_pulse),
    .fifo_words         (fifo_words),
    .fifo_rd_en         (fifo_rd_en),
    .fifo_rd_next       (fifo_rd_next),
    .fifo_rd_data       (fifo_rd_data),
    .fifo_pop           (fifo_pop),
    .bist_own           (1'b0),
    .queue0_bist_en     (1'b0),
    .queue0_bist_wr_en  (1'b0),
    .queue0_bist_wr_addr(9'd0),
    .queue0_bist_wr_data(32'd0),
    .queue0_bist_rd_en  (1'b0),
    .queue0_bist_rd_addr(9'd0),
    .queue0_dout        (queue0_dout),
    .queue1_bist_en     (1'b0),
    .queue1_bist_wr_en  (1'b0),
    .queue1_bist_wr_addr(9'd0),
    .queue1_bist_wr_data(32'd0),
    .queue1_bist_rd_en  (1'b0),
    .queue1_bist_rd_addr(9'd0),
    .queue1_dout        (queue1_dout)
  );

  // CLOCK
  always #(CLK_HALF) clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RESULT
  task automatic fail(input string message);
    $display("QUEUE BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  initial begin
    wait (cycle == CYCLE_LIMIT);
    fail("watchdog, the run did not end");
  end

  // EXPECTED STREAM
  // Every commit appends its record, byte by byte, in the order the host
  // must receive it: word by word, bits 7:0 of each word first.
  logic [7:0] expected_bytes [$];
  logic [7:0] payload [CONTEXTS][LONGEST];
  bit         busy [CONTEXTS];
  int         seed = 5;
  int         total_bytes = 0;

  function automatic int record_words(input int length);
    return 2 + (length + 3) / 4;
  endfunction

  task automatic expect_word(input logic [31:0] word);
    for (int lane = 0; lane < 4; lane++) begin
      expected_bytes.push_back(word[8 * lane +: 8]);
    end
    total_bytes += 4;
  endtask

  task automatic expect_record(input logic [31:0] header0, input logic [31:0] header1, input int ctx);
    int length;
    length = header0[8:0];
    expect_word(header0);
    expect_word(header1);
    for (int index = 0; index < 4 * (record_words(length) - 2); index += 4) begin
      logic [31:0] word;
      for (int lane = 0; lane < 4; lane++) begin
        word[8 * lane +: 8] = (index + lane < length) ? payload[ctx][index + lane] : 8'h00;
      end
      expect_word(word);
    end
  endtask

  // DEMODULATOR SIDE
  // One staging write a byte, as the demodulator makes it. The commit may
  // share the cycle of the frame's last staging write.
  task automatic stage_byte(input int ctx, input int index, input bit commit,
                            input logic [31:0] header0, input logic [31:0] header1);
    stage_wr_en    <= 1'b1;
    stage_wr_addr  <= 9'(64 * ctx + index / 4);
    stage_wr_data  <= {4{payload[ctx][index]}};
    stage_wr_bm    <= 32'hFF << (8 * (index % 4));
    commit_valid   <= commit;
    commit_ctx     <= 3'(ctx);
    commit_header0 <= commit ? header0 : 32'd0;
    commit_header1 <= commit ? header1 : 32'd0;
    @(posedge clk);
    stage_wr_en    <= 1'b0;
    commit_valid   <= 1'b0;
  endtask

  // Second-round lengths leave 1, 2 and 3 bytes in the last word, over
  // staging that still holds the first round's bytes.
  function automatic int short_length(input int ctx);
    case (ctx)
      0:       return 1;
      1:       return 2;
      2:       return 3;
      3:       return 128;
      4:       return 127;
      5:       return 253;
      default: return 255;
    endcase
  endfunction

  function automatic logic [31:0] make_header0(input int length);
    logic [31:0] fields;
    fields = $random(seed);
    return {fields[31:24], fields[23:16], 5'(fields[15:11] % 24), 2'(fields[10:9] % 3), 9'(length)};
  endfunction

  task automatic fill_payload(input int ctx, input int length);
    if (busy[ctx]) begin
      fail($sformatf("bench error: staging of context %0d written while its commit is pending", ctx));
    end
    // No byte is 0, so a stale staging byte left in the padding shows.
    for (int index = 0; index < length; index++) begin
      payload[ctx][index] = 8'($unsigned($random(seed)) % 255 + 1);
    end
  endtask

  // HOST SIDE
  // The host reads only visible words and sends one byte every BYTE_CYCLES.
  // While the second byte of a word is out, it fetches the word after the
  // head with fifo_rd_next, as the SPI side may, and pops after the fourth.
  int host_bytes = 0;
  int host_pops = 0;
  bit host_start = 1'b0;
  bit host_finished = 1'b0;

  task automatic read_word(input logic next, output logic [31:0] word);
    fifo_rd_en   <= 1'b1;
    fifo_rd_next <= next;
    @(posedge clk);
    fifo_rd_en   <= 1'b0;
    fifo_rd_next <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    word = fifo_rd_data;
  endtask

  initial begin
    logic [31:0] word;
    logic [31:0] next_word;
    bit          have_next;
    logic [7:0]  expected;

    have_next = 1'b0;
    wait (host_start);
    @(posedge clk);
    while (host_bytes < total_bytes) begin
      if (have_next) begin
        word = next_word;
        have_next = 1'b0;
      end else begin
        while (fifo_words == 0) @(posedge clk);
        read_word(1'b0, word);
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (lane == 1 && fifo_words >= 2) begin
          repeat (BYTE_CYCLES - 3) @(posedge clk);
          read_word(1'b1, next_word);
          have_next = 1'b1;
        end else begin
          repeat (BYTE_CYCLES) @(posedge clk);
        end
        if (expected_bytes.size() == 0) begin
          fail($sformatf("host byte %0d (0x%02h) follows no record", host_bytes, word[8 * lane +: 8]));
        end
        expected = expected_bytes.pop_front();
        if (word[8 * lane +: 8] !== expected) begin
          fail($sformatf("host byte %0d (word %0d, lane %0d) read 0x%02h, written 0x%02h",
                         host_bytes, host_bytes / 4, lane, word[8 * lane +: 8], expected));
        end
        host_bytes++;
      end

      // The pop shows in fifo_words one cycle later.
      fifo_pop <= 1'b1;
      @(posedge clk);
      fifo_pop <= 1'b0;
      host_pops++;
      @(posedge clk);
    end
    host_finished = 1'b1;
  end

  // MONITOR
  // Requests in commit order, with the record size the specification gives.
  int request_ctx [$];
  int request_words [$];
  int request_cycle [$];
  int request_number [$];
  int commits = 0;
  int records = 0;
  int expected_visible = 0;
  int head_address = 0;
  int written = 0;
  int last_done = 0;
  int room_cycle = -1;
  int due;
  logic [8:0] write_offset;

  // Figures of the eighth commit
  int eighth_valid_cycle = -1;
  int eighth_room_cycle = -1;
  int eighth_room_bytes = -1;
  int eighth_done_cycle = -1;
  int eighth_done_bytes = -1;
  int eighth_done_pops = -1;
  int eighth_visible = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      // Visible words
      if (fifo_words !== 10'(expected_visible)) begin
        fail($sformatf("fifo_words %0d, expected %0d", fifo_words, expected_visible));
      end
      if (fifo_pop && fifo_words == 0) begin
        fail("bench error: pop with no visible word");
      end

      // FIFO writes land behind the visible words, never on them
      if (dut.fifo_wr_en) begin
        if (request_ctx.size() == 0) begin
          fail($sformatf("FIFO write to word %0d with no commit pending", dut.fifo_wr_addr));
        end
        write_offset = dut.fifo_wr_addr - 9'(head_address);
        if (write_offset < fifo_words) begin
          fail($sformatf("FIFO write to word %0d overwrites a visible word (head %0d, %0d visible)",
                         dut.fifo_wr_addr, head_address, fifo_words));
        end
        if (dut.fifo_wr_addr !== 9'(head_address + fifo_words + written)) begin
          fail($sformatf("FIFO write to word %0d, expected word %0d of the record at %0d",
                         dut.fifo_wr_addr, written, 9'(head_address + fifo_words)));
        end
        if (dut.fifo_rd_en && dut.fifo_rd_addr === dut.fifo_wr_addr) begin
          fail($sformatf("both FIFO ports on word %0d", dut.fifo_wr_addr));
        end
        written++;
        if (written > request_words[0]) begin
          fail($sformatf("record of context %0d takes more than %0d words", request_ctx[0], request_words[0]));
        end
      end

      if (commit_done !== frame_pulse) begin
        fail("commit_done and frame_pulse differ");
      end

      // Oldest commit: IDLE follows its request or the previous DONE, ROOM
      // holds until the record fits, then W COPY cycles and DONE.
      if (request_ctx.size() != 0) begin
        if (room_cycle < 0 && fifo_words + request_words[0] <= FIFO_WORDS) begin
          room_cycle = cycle;
          if (request_number[0] == 7) begin
            eighth_room_cycle = cycle;
            eighth_room_bytes = host_bytes;
          end
        end
        if (room_cycle >= 0) begin
          due = (last_done > request_cycle[0] ? last_done : request_cycle[0]) + request_words[0] + 3;
          if (room_cycle + request_words[0] + 1 > due) due = room_cycle + request_words[0] + 1;
          if (commit_done && cycle != due) begin
            fail($sformatf("commit of context %0d done, due at cycle %0d", request_ctx[0], due));
          end
          if (!commit_done && cycle >= due) begin
            fail($sformatf("commit of context %0d not done, due at cycle %0d", request_ctx[0], due));
          end
        end
      end

      // Commit done
      if (commit_done) begin
        if (request_ctx.size() == 0) begin
          fail($sformatf("commit_done for context %0d with no commit pending", commit_done_ctx));
        end
        if (commit_done_ctx !== 3'(request_ctx[0])) begin
          fail($sformatf("commit_done names context %0d, the oldest commit is context %0d",
                         commit_done_ctx, request_ctx[0]));
        end
        if (fifo_words + request_words[0] > FIFO_WORDS) begin
          fail($sformatf("record of context %0d (%0d words) committed with %0d words visible",
                         request_ctx[0], request_words[0], fifo_words));
        end
        if (written != request_words[0]) begin
          fail($sformatf("record of context %0d written in %0d words, expected %0d",
                         request_ctx[0], written, request_words[0]));
        end
        if (request_number[0] == 7) begin
          eighth_done_cycle = cycle;
          eighth_done_bytes = host_bytes;
          eighth_done_pops = host_pops;
        end
        busy[request_ctx[0]] = 1'b0;
        records++;
        last_done = cycle;
        written = 0;
        room_cycle = -1;
        expected_visible = fifo_words + request_words[0];
        void'(request_ctx.pop_front());
        void'(request_words.pop_front());
        void'(request_cycle.pop_front());
        void'(request_number.pop_front());
      end else begin
        expected_visible = fifo_words;
      end

      if (fifo_pop) begin
        expected_visible--;
        head_address = (head_address + 1) % FIFO_WORDS;
      end

      // New commit
      if (commit_valid) begin
        if (busy[commit_ctx]) begin
          fail($sformatf("bench error: second commit for context %0d", commit_ctx));
        end
        busy[commit_ctx] = 1'b1;
        if (commits == 7) begin
          eighth_valid_cycle = cycle;
        end
        request_ctx.push_back(commit_ctx);
        request_words.push_back(record_words(commit_header0[8:0]));
        request_cycle.push_back(cycle);
        request_number.push_back(commits);
        commits++;
      end
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] header0 [CONTEXTS];
    logic [31:0] header1 [CONTEXTS];
    int          length;

    void'($value$plusargs("seed=%d", seed));
    $display("seed %0d", seed);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Eight frames of 256 bytes end in eight consecutive cycles
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      fill_payload(ctx, LONGEST);
      header0[ctx] = make_header0(LONGEST);
      header1[ctx] = $random(seed);
      for (int index = 0; index < LONGEST - 1; index++) begin
        stage_byte(ctx, index, 1'b0, 32'd0, 32'd0);
      end
    end
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      expect_record(header0[ctx], header1[ctx], ctx);
      stage_byte(ctx, LONGEST - 1, 1'b1, header0[ctx], header1[ctx]);
    end

    // Seven records fill 462 words, and the eighth must wait
    wait (records == 7);
    @(posedge clk);
    eighth_visible = fifo_words;
    if (fifo_words != 7 * record_words(LONGEST)) begin
      fail($sformatf("%0d words visible after seven records, expected %0d", fifo_words, 7 * record_words(LONGEST)));
    end
    if (!busy[7]) begin
      fail("context 7 released while its record has no room");
    end

    // Released contexts take new, shorter frames, whose commits queue
    // behind the waiting one
    for (int ctx = 0; ctx < 7; ctx++) begin
      length = short_length(ctx);
      fill_payload(ctx, length);
      header0[ctx] = make_header0(length);
      header1[ctx] = $random(seed);
      for (int index = 0; index < length - 1; index++) begin
        stage_byte(ctx, index, 1'b0, 32'd0, 32'd0);
      end
      expect_record(header0[ctx], header1[ctx], ctx);
      stage_byte(ctx, length - 1, 1'b1, header0[ctx], header1[ctx]);
    end

    repeat (HOLD_CYCLES) @(posedge clk);
    if (records != 7 || !busy[7] || fifo_words != 7 * record_words(LONGEST)) begin
      fail($sformatf("with no host read, %0d records and %0d words visible, context 7 %s",
                     records, fifo_words, busy[7] ? "busy" : "released"));
    end
    for (int ctx = 0; ctx < 7; ctx++) begin
      if (!busy[ctx]) begin
        fail($sformatf("context %0d released ahead of context 7", ctx));
      end
    end

    // The host reads until every record is out
    host_start = 1'b1;
    wait (host_finished);
    repeat (8) @(posedge clk);
    if (records != 15 || commits != 15) begin
      fail($sformatf("%0d of 15 records committed", records));
    end
    if (expected_bytes.size() != 0 || fifo_words != 0 || request_ctx.size() != 0) begin
      fail($sformatf("%0d bytes not read, %0d words visible, %0d commits pending",
                     expected_bytes.size(), fifo_words, request_ctx.size()));
    end
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (busy[ctx]) begin
        fail($sformatf("context %0d still busy", ctx));
      end
    end

    $display("FIGURE visible_words_while_waiting %0d", eighth_visible);
    $display("FIGURE eighth_wait_cycles %0d", eighth_done_cycle - eighth_valid_cycle);
    $display("FIGURE host_bytes_at_room %0d", eighth_room_bytes);
    $display("FIGURE host_bytes_at_eighth_commit %0d", eighth_done_bytes);
    $display("FIGURE host_words_popped_at_eighth_commit %0d", eighth_done_pops);
    $display("FIGURE eighth_commit_after_room_cycles %0d", eighth_done_cycle - eighth_room_cycle);
    $display("FIGURE records %0d", records);
    $display("FIGURE bytes_compared %0d", host_bytes);
    $display("FIGURE cycles %0d", cycle);
    $display("QUEUE BENCH PASS");
    $finish;
  end

endmodule
