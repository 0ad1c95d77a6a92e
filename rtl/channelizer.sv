// Channelizer: derotates each complex sample into every bin and integrates a ring word's four samples.
module channelizer
  import makalu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        tick_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] tick_count,             // only the word's place in the history is used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        history_write_valid,
  output logic        history_write_last,     // last bin of the tick
  output logic [8:0]  history_write_address,
  output logic [1:0]  history_write_field,
  output logic [15:0] history_write_data      // Q in the high byte
);

  localparam logic [15:0] BASE_STEP = 16'(-164 * (BINS - 1));
  localparam logic [15:0] BIN_STEP  = 16'd328;
  localparam logic [4:0]  LAST_BIN  = 5'(BINS - 1);

  logic        lookup_valid;
  logic        lookup_active;
  logic [4:0]  lookup_bin;
  logic [15:0] base_phase;     // theta of bin 0 for the next sample
  logic [15:0] bin_phase_step; // n x 328 for the next sample
  logic [15:0] phase;
  logic        word_first;
  logic        sample_first;
  logic        sample_last;

  logic               rotate_valid;
  logic               integrate_valid;
  logic [4:0]         integrate_bin;
  logic signed [7:0]  lookup_cos;
  logic signed [7:0]  lookup_sin;
  logic signed [7:0]  cosine;
  logic signed [8:0]  cos_minus_sin;
  logic signed [8:0]  minus_cos_sin;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [8:0]  sample_sum;
  logic signed [16:0] shared_product;
  logic signed [16:0] i_product;
  logic signed [16:0] q_product;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic signed [17:0] head_i;
  logic signed [17:0] head_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  // The table keeps |cos| + |sin| <= 180, so a derotated sample stays within
  // 23,040 and a word's sum plus the rounding term within 92,416. Sixteen and
  // eighteen bits hold them exactly.
  logic [BINS-1:0][35:0] integrator;

  logic stage_clk;
  logic integrator_clk;

  // PHASE SEQUENCE
  // The lookup for bin 0 runs in the smp_valid cycle, so phase already holds
  // theta_0 of the next sample whenever the channelizer is idle.
  assign lookup_valid = smp_valid | lookup_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_active  <= 1'b0;
      lookup_bin     <= 5'd0;
      base_phase     <= 16'd0;
      bin_phase_step <= 16'd0;
      phase          <= 16'd0;
    end else if (lookup_valid) begin
      if (lookup_bin == LAST_BIN) begin
        lookup_active  <= 1'b0;
        lookup_bin     <= 5'd0;
        base_phase     <= base_phase + BASE_STEP;
        bin_phase_step <= bin_phase_step + BIN_STEP;
        phase          <= base_phase + BASE_STEP;
      end else begin
        lookup_active <= 1'b1;
        lookup_bin    <= lookup_bin + 5'd1;
        phase         <= phase + bin_phase_step;
      end
    end
  end

  // WORD POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_first   <= 1'b1;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else if (smp_valid) begin
      word_first   <= tick_valid;
      sample_first <= word_first;
      sample_last  <= tick_valid;
    end
  end

  // PIPELINE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid    <= 1'b0;
      integrate_valid <= 1'b0;
      integrate_bin   <= 5'd0;
    end else begin
      rotate_valid    <= lookup_valid;
      integrate_valid <= rotate_valid;
      if (integrate_valid) begin
        integrate_bin <= (integrate_bin == LAST_BIN) ? 5'd0 : integrate_bin + 5'd1;
      end
    end
  end

  // CLOCK GATES
  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (lookup_valid | rotate_valid),
    .test_enable(scan_en),
    .gclk       (stage_clk)
  );

  clock_gate u_integrator_gate (
    .clk        (clk),
    .enable     (integrate_valid),
    .test_enable(scan_en),
    .gclk       (integrator_clk)
  );

  // PHASOR LOOKUP
  assign lookup_sin = sine(phase[15:8]);
  assign lookup_cos = sine(phase[15:8] + 8'd64);

  assign sample_i = smp_i;
  assign sample_q = smp_q;

  always_ff @(posedge stage_clk) begin
    cosine        <= lookup_cos;
    cos_minus_sin <= 9'(lookup_cos) - 9'(lookup_sin);
    minus_cos_sin <= -9'(lookup_cos) - 9'(lookup_sin);
    sample_sum    <= 9'(sample_i) + 9'(sample_q);
  end

  // DEROTATION
  // Three products rather than four:
  // u = c (x_I + x_Q) - x_Q (c - s) and v = c (x_I + x_Q) + x_I (-c - s).
  assign shared_product = cosine * sample_sum;
  assign i_product      = sample_i * minus_cos_sin;
  assign q_product      = sample_q * cos_minus_sin;

  always_ff @(posedge stage_clk) begin
    rotated_i <= 16'(shared_product - q_product);
    rotated_q <= 16'(shared_product + i_product);
  end

  // INTEGRATION
  // The first sample of a word starts from 256, the rounding term of the
  // output shift, so the sum needs no extra adder on its way out.
  assign head_i = sample_first ? 18'sd256 : signed'(integrator[0][17:0]);
  assign head_q = sample_first ? 18'sd256 : signed'(integrator[0][35:18]);
  assign sum_i  = head_i + 18'(rotated_i);
  assign sum_q  = head_q + 18'(rotated_q);

  always_ff @(posedge integrator_clk) begin
    integrator <= {{sum_q, sum_i}, integrator[BINS-1:1]};
  end

  // HISTORY WRITE
  function automatic logic [7:0] saturate(input logic signed [8:0] scaled);
    if (scaled > 9'sd127) begin
      saturate = 8'h7f;
    end else if (scaled < -9'sd128) begin
      saturate = 8'h80;
    end else begin
      saturate = scaled[7:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_write_valid   <= 1'b0;
      history_write_last    <= 1'b0;
      history_write_address <= 9'd0;
      history_write_field   <= 2'd0;
      history_write_data    <= 16'd0;
    end else begin
      history_write_valid <= integrate_valid & sample_last;
      history_write_last  <= integrate_valid & sample_last & (integrate_bin == LAST_BIN);
      if (integrate_valid & sample_last) begin
        history_write_address <= {integrate_bin, tick_count[5:2]};
        history_write_field   <= tick_count[1:0];
        history_write_data    <= {saturate(sum_q[17:9]), saturate(sum_i[17:9])};
      end
    end
  end

endmodule
