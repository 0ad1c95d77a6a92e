// Demodulator sample and chip datapath shared by all contexts.
module demod_datapath #(
  parameter int BINS = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // context state
  input  logic         load_word0,
  input  logic         load_word1,
  input  logic         load_word3,
  input  logic [63:0]  load_data,
  input  logic [4:0]   bin_now,
  output logic [63:0]  store_word0,
  output logic [63:0]  store_word1,
  output logic [11:0]  store_dprev,
  output logic [7:0]   fine_offset,    // fine offset >>> 2
  output logic [4:0]   bin_used,

  // slot control
  input  logic         samples_load,
  input  logic [127:0] samples_data,
  input  logic         start,
  input  logic         frozen,         // the frame has ended, no more samples
  output logic         done,

  // chips
  input  logic         hunting,
  output logic         chip_valid,
  output logic         chip_value,
  output logic         chip_word,
  output logic [7:0]   chip_magnitude  // |D| >> 8 of the last chip, at most 255
);

  localparam logic [15:0]       CENTRE = 16'(164 * (BINS - 1));
  localparam logic signed [9:0] FINE_LIMIT = 10'sd328;
  localparam logic signed [9:0] FINE_STEP = 10'sd4;      // one unit of the header's offset
  localparam logic signed [9:0] DATA_FINE_STEP = 10'sd8;  // past the sync, where about half the chips steer
  localparam logic [5:0]        HUNT_GAIN = 6'd40;
  localparam logic [5:0]        EDGELESS_GAIN = 6'd8;
  localparam logic [5:0]        DATA_GAIN = 6'd24;
  localparam logic [1:0]        HUNT_RATE_GAIN = 2'd2;
  localparam logic [1:0]        DATA_RATE_GAIN = 2'd1;

  // CONTEXT STATE
  logic [15:0]        phase;           // phase of the next sample
  logic signed [9:0]  fine;
  logic signed [17:0] acc_u;
  logic signed [17:0] acc_v;
  logic [2:0]         count;           // samples issued into the open window
  logic [2:0]         length;          // length of the open window
  logic               half;            // 1 while the open window is the second half-chip
  logic               last_chip;
  logic signed [5:0]  timing;          // 1/32 sample
  logic signed [5:0]  rate;            // 1/32 sample a chip
  logic signed [9:0]  a_i;
  logic signed [9:0]  a_q;
  logic signed [9:0]  bp_i;
  logic signed [9:0]  bp_q;
  logic signed [11:0] dprev;

  // WORKING REGISTERS
  logic [15:0]        base;
  logic [127:0]       samples;
  logic signed [9:0]  op0a;
  logic signed [9:0]  op0b;
  logic signed [9:0]  op1a;
  logic signed [9:0]  op1b;
  logic signed [19:0] p0;
  logic signed [19:0] p1;
  logic [3:0]         issue_index;
  logic               issue_wait;
  logic               chip_pending;
  logic               m1_valid;
  logic               m1_close;
  logic               m1_second;
  logic               m1_word;
  logic               m2_valid;
  logic               m2_close;
  logic               m2_second;
  logic               m2_word;
  logic               a_valid;
  logic               a_close;
  logic               a_second;
  logic               a_word;
  logic               c1_valid;
  logic               c2_valid;
  logic               c3_valid;
  logic               c1_word;
  logic               c2_word;
  logic               c3_word;
  logic               b_pos;
  logic               b_neg;
  logic               decided_chip;
  logic               d_up;
  logic               d_down;

  // ISSUE
  // The one sine table gives the cosine in the issue cycle and the sine in the next.
  logic              issue;
  logic              closes;
  logic [15:0]       sample;
  logic signed [7:0] table_value;

  assign issue = (issue_index < 4'd8) & ~issue_wait & ~chip_pending & ~frozen;
  assign closes = (count + 3'd1) == length;
  assign sample = samples[{issue_index[2:0], 4'b0000} +: 16];
  assign table_value = makalu_pkg::sine(phase[15:8] + {issue, 6'd0});

  // ACCUMULATORS
  // u = xi cos + xq sin and v = xq cos - xi sin take one product of each pair a cycle.
  logic signed [17:0] acc_u_next;
  logic signed [17:0] acc_v_next;
  logic signed [9:0]  value_i;
  logic signed [9:0]  value_q;

  assign acc_u_next = acc_u + p0[17:0];
  assign acc_v_next = a_valid ? acc_v - p1[17:0] : acc_v + p1[17:0];
  assign value_i = acc_u_next[17:8];
  assign value_q = acc_v_next[17:8];

  // DISCRIMINATORS
  logic signed [19:0] discriminator;
  logic signed [11:0] scaled;
  logic               positive;

  assign discriminator = c3_valid ? p0 + p1 : p0 - p1;
  assign scaled = discriminator[19:8];
  assign positive = ~discriminator[19] & (discriminator != 20'sd0);

  // MAGNITUDE
  logic [11:0] scaled_abs;
  logic [7:0]  magnitude;

  assign scaled_abs = scaled[11] ? 12'(-scaled) : 12'(scaled);
  assign magnitude = (scaled_abs > 12'd255) ? 8'd255 : scaled_abs[7:0];

  // LOOP DECISION
  logic               transition;
  logic               e_pos;
  logic               e_neg;
  logic [5:0]         gain;
  logic [1:0]         rate_gain;
  logic signed [7:0]  timing_step;
  logic signed [7:0]  timing_sum;
  logic signed [6:0]  rate_step;
  logic signed [6:0]  rate_sum;
  logic               fine_up;
  logic               fine_down;
  logic signed [9:0]  fine_step;
  logic signed [10:0] fine_sum;
  logic signed [9:0]  fine_next;

  assign transition = decided_chip ^ last_chip;
  assign e_pos = transition ? (decided_chip ? b_pos : b_neg)
                            : hunting & ((b_pos & d_up) | (b_neg & d_down));
  assign e_neg = transition ? (decided_chip ? b_neg : b_pos)
                            : hunting & ((b_pos & d_down) | (b_neg & d_up));

  // Both sums start from the registered rate, so the two adders work side by side.
  assign gain = ~transition ? EDGELESS_GAIN : hunting ? HUNT_GAIN : DATA_GAIN;
  assign rate_gain = ~transition ? 2'd0 : hunting ? HUNT_RATE_GAIN : DATA_RATE_GAIN;
  assign timing_step = e_pos ? signed'({2'b00, gain}) : e_neg ? -signed'({2'b00, gain}) : 8'sd0;
  assign timing_sum = {{2{timing[5]}}, timing} + {{2{rate[5]}}, rate} + timing_step;
  assign rate_step = e_pos ? signed'({5'd0, rate_gain}) : e_neg ? -signed'({5'd0, rate_gain}) : 7'sd0;
  assign rate_sum = {rate[5], rate} + rate_step;
  // Only a chip after a transition steers the carrier. Those chips alternate
  // between 1 and 0 whatever the data, so a deviation other than 50 kHz
  // leaves the loop no bias.
  assign fine_up = transition & (decided_chip ? discriminator[19] : positive) & (fine != FINE_LIMIT);
  assign fine_down = transition & (decided_chip ? positive : discriminator[19]) & (fine != -FINE_LIMIT);
  assign fine_step = hunting ? FINE_STEP : DATA_FINE_STEP;
  assign fine_sum = fine_up ? {fine[9], fine} + {fine_step[9], fine_step} : {fine[9], fine} - {fine_step[9], fine_step};
  assign fine_next = (fine_sum > 11'(FINE_LIMIT)) ? FINE_LIMIT
                   : (fine_sum < -11'(FINE_LIMIT)) ? -FINE_LIMIT
                   : fine_sum[9:0];

  // PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      fine <= '0;
      bin_used <= '0;
      acc_u <= '0;
      acc_v <= '0;
      count <= '0;
      length <= 3'd4;
      half <= 1'b0;
      last_chip <= 1'b0;
      timing <= '0;
      rate <= '0;
      a_i <= '0;
      a_q <= '0;
      bp_i <= '0;
      bp_q <= '0;
      dprev <= '0;
      base <= '0;
      samples <= '0;
      op0a <= '0;
      op0b <= '0;
      op1a <= '0;
      op1b <= '0;
      p0 <= '0;
      p1 <= '0;
      issue_index <= 4'd8;
      issue_wait <= 1'b0;
      chip_pending <= 1'b0;
      m1_valid <= 1'b0;
      m1_close <= 1'b0;
      m1_second <= 1'b0;
      m1_word <= 1'b0;
      m2_valid <= 1'b0;
      m2_close <= 1'b0;
      m2_second <= 1'b0;
      m2_word <= 1'b0;
      a_valid <= 1'b0;
      a_close <= 1'b0;
      a_second <= 1'b0;
      a_word <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c1_word <= 1'b0;
      c2_word <= 1'b0;
      c3_word <= 1'b0;
      b_pos <= 1'b0;
      b_neg <= 1'b0;
      decided_chip <= 1'b0;
      d_up <= 1'b0;
      d_down <= 1'b0;
      chip_valid <= 1'b0;
      chip_value <= 1'b0;
      chip_word <= 1'b0;
      chip_magnitude <= '0;
    end else begin
      // state load
      if (load_word0) begin
        phase <= load_data[15:0];
        fine <= (load_data[30:26] == bin_now) ? load_data[25:16] : '0;
        bin_used <= bin_now;
        acc_u <= load_data[48:31];
        count <= load_data[51:49];
        length <= load_data[54:52];
        half <= load_data[55];
        last_chip <= load_data[56];
        timing <= load_data[62:57];
      end
      if (load_word1) begin
        acc_v <= load_data[17:0];
        a_i <= load_data[27:18];
        a_q <= load_data[37:28];
        bp_i <= load_data[47:38];
        bp_q <= load_data[57:48];
        rate <= load_data[63:58];
      end
      if (load_word3) begin
        dprev <= load_data[63:52];
      end
      base <= 16'(bin_used) * 16'd328 - CENTRE;
      if (samples_load) begin
        samples <= samples_data;
      end
      if (start) begin
        issue_index <= '0;
      end else if (frozen) begin
        issue_index <= 4'd8;
      end

      // multipliers run every cycle on the operand registers
      p0 <= op0a * op0b;
      p1 <= op1a * op1b;

      // issue: the sample and its cosine, window count
      issue_wait <= issue;
      m1_valid <= issue;
      if (issue) begin
        op0a <= 10'(signed'(sample[7:0]));
        op1a <= 10'(signed'(sample[15:8]));
        op0b <= 10'(table_value);
        op1b <= 10'(table_value);
        issue_index <= issue_index + 4'd1;
        m1_close <= closes;
        m1_second <= half & closes;
        m1_word <= issue_index[2];
        if (closes) begin
          count <= '0;
          half <= ~half;
          length <= 3'd4;
          chip_pending <= half;
        end else begin
          count <= count + 3'd1;
        end
      end

      // cosine products: swap I and Q, take the sine, step the NCO
      m2_valid <= m1_valid;
      m2_close <= m1_close;
      m2_second <= m1_second;
      m2_word <= m1_word;
      if (m1_valid) begin
        op0a <= op1a;
        op1a <= op0a;
        op0b <= 10'(table_value);
        op1b <= 10'(table_value);
        phase <= phase + base + 16'(fine);
      end

      // sine products: accumulate the cosine terms, load the boundary operands
      a_valid <= m2_valid;
      a_close <= m2_close;
      a_second <= m2_second;
      a_word <= m2_word;
      if (m2_valid) begin
        acc_u <= acc_u_next;
        acc_v <= acc_v_next;
      end
      if (m2_valid & m2_second) begin
        op0a <= a_q;
        op0b <= bp_i;
        op1a <= a_i;
        op1b <= bp_q;
      end

      // accumulate the sine terms and close the window
      c1_valid <= a_valid & a_close & a_second;
      c1_word <= a_word;
      if (a_valid) begin
        if (a_close) begin
          acc_u <= '0;
          acc_v <= '0;
          if (a_second) begin
            op0a <= value_q;
            op0b <= a_i;
            op1a <= value_i;
            op1b <= a_q;
          end else begin
            a_i <= value_i;
            a_q <= value_q;
          end
        end else begin
          acc_u <= acc_u_next;
          acc_v <= acc_v_next;
        end
      end

      // boundary discriminator sign, operands for the carrier products
      c2_valid <= c1_valid;
      c2_word <= c1_word;
      if (c1_valid) begin
        b_pos <= positive;
        b_neg <= discriminator[19];
        op0b <= a_q;
        op1b <= a_i;
      end

      // in-chip discriminator decides the chip
      c3_valid <= c2_valid;
      c3_word <= c2_word;
      if (c2_valid) begin
        chip_magnitude <= magnitude;
        decided_chip <= positive;
        d_up <= scaled > dprev;
        d_down <= scaled < dprev;
        dprev <= scaled;
      end

      // timing and carrier loops
      chip_valid <= c3_valid;
      if (c3_valid) begin
        chip_value <= decided_chip;
        chip_word <= c3_word;
        chip_pending <= 1'b0;
        last_chip <= decided_chip;
        bp_i <= op1a;
        bp_q <= op0a;
        if (fine_up || fine_down) begin
          fine <= fine_next;
        end
        if (timing_sum > 8'sd63) begin
          length <= 3'd3;
          timing <= 6'sd31;
        end else if (timing_sum >= 8'sd32) begin
          length <= 3'd3;
          timing <= 6'(timing_sum - 8'sd32);
        end else if (timing_sum < -8'sd63) begin
          length <= 3'd5;
          timing <= -6'sd31;
        end else if (timing_sum <= -8'sd32) begin
          length <= 3'd5;
          timing <= 6'(timing_sum + 8'sd32);
        end else begin
          timing <= timing_sum[5:0];
        end
        if (rate_sum > 7'sd31) begin
          rate <= 6'sd31;
        end else if (rate_sum < -7'sd31) begin
          rate <= -6'sd31;
        end else begin
          rate <= rate_sum[5:0];
        end
      end
    end
  end

  // STATE WORDS
  assign store_word0 = {1'b0, timing, last_chip, half, length, count, acc_u, bin_used, fine, phase};
  assign store_word1 = {rate, bp_q, bp_i, a_q, a_i, acc_v};
  assign store_dprev = dprev;
  assign fine_offset = fine[9:2];

  assign done = (issue_index == 4'd8) & ~m1_valid & ~m2_valid & ~a_valid & ~chip_pending;

endmodule
