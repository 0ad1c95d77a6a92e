// Correlator lane: one complex multiply-accumulate a cycle against the T and C templates.
module correlator_lane
  import makalu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  lane_control_t      control_in,   // previous lane's control
  output lane_control_t      control,
  input  logic [63:0]        history_word, // history capture register
  output logic               result_valid,
  output logic signed [17:0] t_re,
  output logic signed [17:0] t_im,
  output logic signed [17:0] c_re,
  output logic signed [17:0] c_im,
  output logic [21:0]        energy
);

  logic word_clk;
  logic product_clk;
  logic sum_clk;

  logic [63:0]        word;
  logic [15:0]        field;
  logic signed [7:0]  h_i;
  logic signed [7:0]  h_q;
  logic signed [7:0]  energy_operand;
  logic [14:0]        energy_square;
  logic signed [8:0]  i_ti;           // h_I t_I / 5
  logic signed [8:0]  q_tq;
  logic signed [8:0]  q_ti;
  logic signed [8:0]  i_tq;
  logic signed [9:0]  pair_re;
  logic signed [9:0]  pair_im;

  logic               product_valid;
  logic               product_final;
  logic               clear_pair;
  logic               clear_energy;
  logic signed [12:0] product_re;
  logic signed [12:0] product_im;
  logic [14:0]        square;

  logic signed [17:0] current_re;
  logic signed [17:0] current_im;
  logic signed [17:0] other_re;
  logic signed [17:0] other_im;
  logic signed [17:0] addend_re;
  logic signed [17:0] addend_im;
  logic [21:0]        energy_addend;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= control_in;
    end
  end

  // CLOCK GATES
  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (control.load),
    .test_enable(scan_en),
    .gclk       (word_clk)
  );

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (control.mac_valid),
    .test_enable(scan_en),
    .gclk       (product_clk)
  );

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gclk       (sum_clk)
  );

  // WORD
  always_ff @(posedge word_clk) begin
    word <= history_word;
  end

  // PRODUCTS
  assign field = word[16*control.sample +: 16];
  assign h_i   = field[7:0];
  assign h_q   = field[15:8];

  // Every template coefficient is 5 or -5, so each product pair is formed as
  // 5 (+-h_I +-h_Q), with the signs taken from the template.
  assign i_ti = control.negative_i ? -9'(h_i) : 9'(h_i);
  assign q_tq = control.negative_q ? -9'(h_q) : 9'(h_q);
  assign q_ti = control.negative_i ? -9'(h_q) : 9'(h_q);
  assign i_tq = control.negative_q ? -9'(h_i) : 9'(h_i);
  assign pair_re = 10'(i_ti) + 10'(q_tq);
  assign pair_im = 10'(q_ti) - 10'(i_tq);

  // I is squared in the T cycle of a sample and Q in its C cycle.
  assign energy_operand = control.template_c ? h_q : h_i;
  assign energy_square  = energy_operand * energy_operand;

  always_ff @(posedge product_clk) begin
    product_re   <= 13'(pair_re) + (13'(pair_re) <<< 2);
    product_im   <= 13'(pair_im) + (13'(pair_im) <<< 2);
    square       <= energy_square;
    clear_pair   <= control.first_word & (control.sample == 2'd0);
    clear_energy <= control.first_word & (control.sample == 2'd0) & ~control.template_c;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_final <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      product_valid <= control.mac_valid;
      product_final <= control.mac_valid & control.last_word & (control.sample == 2'd3) & control.template_c;
      result_valid  <= product_final;
    end
  end

  // ACCUMULATORS
  // The T and C sums trade places every cycle, so one adder pair serves both
  // templates. After a C product the current pair holds C and the other pair T.
  assign addend_re     = clear_pair ? 18'sd0 : other_re;
  assign addend_im     = clear_pair ? 18'sd0 : other_im;
  assign energy_addend = clear_energy ? 22'd0 : energy;

  always_ff @(posedge sum_clk) begin
    current_re <= addend_re + 18'(product_re);
    current_im <= addend_im + 18'(product_im);
    other_re   <= current_re;
    other_im   <= current_im;
    energy     <= energy_addend + 22'(square);
  end

  assign c_re = current_re;
  assign c_im = current_im;
  assign t_re = other_re;
  assign t_im = other_im;

endmodule
