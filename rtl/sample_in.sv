// Sample bus receiver: takes strobed words, pairs I with Q and packs ring words.
module sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  sample_data,
  input  logic        sample_strobe,
  input  logic        sample_iq,
  output logic        smp_valid,
  output logic [7:0]  smp_i,
  output logic [7:0]  smp_q,
  output logic        tick_valid,
  output logic        ring_wr_valid,
  output logic [63:0] ring_wr_data,
  output logic [31:0] tick_count,
  output logic [7:0]  ticks_written
);

  logic       strobe_sync;
  logic       strobe_last;
  logic       word_taken;
  logic       i_pending;
  logic [7:0] i_word;
  logic       pair_ready;
  logic [1:0] sample_index;
  logic       word_done;

  // STROBE EDGE
  // The synchronizer and the edge register run through reset, so at release
  // they hold the strobe's true recent history. A rise that the first stage
  // took at or before the releasing edge belongs to the reset and is masked,
  // and one that comes after it is a word, from the first cycle on.
  logic [1:0] settle;

  sync_bit u_strobe_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (sample_strobe),
    .q    (strobe_sync)
  );

  always_ff @(posedge clk) begin
    strobe_last <= strobe_sync;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign word_taken = strobe_sync & ~strobe_last & settle[1];

  // WORD CAPTURE
  // The pads feed only these flops. The bus is held 300 ns around the strobe,
  // so it is stable when the synchronized edge takes it.
  logic       word_valid;
  logic [7:0] word_data;
  logic       word_iq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data  <= 8'd0;
      word_iq    <= 1'b0;
    end else begin
      word_valid <= word_taken;
      if (word_taken) begin
        word_data <= sample_data;
        word_iq   <= sample_iq;
      end
    end
  end

  // PAIRING
  assign pair_ready = word_valid & ~word_iq & i_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_pending <= 1'b0;
      i_word    <= 8'd0;
    end else if (word_valid) begin
      i_pending <= word_iq;
      if (word_iq) begin
        i_word <= word_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_i     <= 8'd0;
      smp_q     <= 8'd0;
    end else begin
      smp_valid <= pair_ready;
      if (pair_ready) begin
        smp_i <= i_word;
        smp_q <= word_data;
      end
    end
  end

  // RING WORD
  // The word is packed in place. Its first field is overwritten only by the next
  // complex sample, about 140 cycles after ring_wr_valid.
  assign word_done = pair_ready & (sample_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 2'd0;
      ring_wr_data <= 64'd0;
      tick_valid   <= 1'b0;
    end else begin
      tick_valid <= word_done;
      if (pair_ready) begin
        sample_index <= sample_index + 2'd1;
        // Constant slices, as a variable one becomes a negative-offset select in the Yosys netlist that Verilator misreads.
        case (sample_index)
          2'd0: ring_wr_data[15:0]  <= {word_data, i_word};
          2'd1: ring_wr_data[31:16] <= {word_data, i_word};
          2'd2: ring_wr_data[47:32] <= {word_data, i_word};
          2'd3: ring_wr_data[63:48] <= {word_data, i_word};
        endcase
      end
    end
  end

  assign ring_wr_valid = tick_valid;

  // TICK COUNT
  // Word 0 keeps the reset value, so the count moves from the second word on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count    <= 32'd0;
      ticks_written <= 8'd0;
    end else if (word_done) begin
      if (ticks_written != 8'd0) begin
        tick_count <= tick_count + 32'd1;
      end
      if (ticks_written != 8'hff) begin
        ticks_written <= ticks_written + 8'd1;
      end
    end
  end

endmodule
