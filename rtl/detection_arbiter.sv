// Detection arbiter: squares the lanes' sums, compares them with the threshold and picks one mode a bin.
module detection_arbiter
  import makalu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        sweep_start,
  input  logic [7:0]                  threshold,
  input  logic                        rx_enable,
  input  logic                        history_filled,
  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0][17:0]      lane_t_re,
  input  logic [LANES-1:0][17:0]      lane_t_im,
  input  logic [LANES-1:0][17:0]      lane_c_re,
  input  logic [LANES-1:0][17:0]      lane_c_im,
  input  logic [LANES-1:0][21:0]      lane_energy,
  output logic                        det_valid,
  output logic [4:0]                  det_bin,
  output logic                        det_mode,
  output logic [7:0]                  det_level,
  output logic                        sweep_done    // last bin's result is at the output
);

  localparam logic [4:0] LAST_BIN = 5'(BINS - 1);

  // Lanes finish their bins one cycle apart and in bin order, so one pipeline
  // serves them all and detections leave in bin order, one a cycle.

  // STAGE 0: SELECT
  // A lane's sums are valid for one cycle only and never together with another
  // lane's, so the lanes are merged by mask and OR.
  logic [4:0]  bin_count;
  logic [17:0] select_t_re;
  logic [17:0] select_t_im;
  logic [17:0] select_c_re;
  logic [17:0] select_c_im;
  logic [21:0] select_energy;

  logic        select_valid;
  logic [4:0]  select_bin;
  logic [17:0] sum_t_re;
  logic [17:0] sum_t_im;
  logic [17:0] sum_c_re;
  logic [17:0] sum_c_im;
  logic [21:0] sum_energy;

  always_comb begin
    select_t_re   = '0;
    select_t_im   = '0;
    select_c_re   = '0;
    select_c_im   = '0;
    select_energy = '0;
    for (int l = 0; l < LANES; l++) begin
      select_t_re   = select_t_re   | (lane_t_re[l]   & {18{lane_valid[l]}});
      select_t_im   = select_t_im   | (lane_t_im[l]   & {18{lane_valid[l]}});
      select_c_re   = select_c_re   | (lane_c_re[l]   & {18{lane_valid[l]}});
      select_c_im   = select_c_im   | (lane_c_im[l]   & {18{lane_valid[l]}});
      select_energy = select_energy | (lane_energy[l] & {22{lane_valid[l]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count    <= 5'd0;
      select_valid <= 1'b0;
      select_bin   <= 5'd0;
    end else begin
      select_valid <= |lane_valid;
      if (sweep_start) begin
        bin_count <= 5'd0;
      end else if (|lane_valid) begin
        bin_count <= bin_count + 5'd1;
      end
      if (|lane_valid) begin
        select_bin <= bin_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_t_re   <= select_t_re;
    sum_t_im   <= select_t_im;
    sum_c_re   <= select_c_re;
    sum_c_im   <= select_c_im;
    sum_energy <= select_energy;
  end

  // STAGE 1: SQUARES
  logic        square_valid;
  logic [4:0]  square_bin;
  logic [32:0] square_t_re;
  logic [32:0] square_t_im;
  logic [32:0] square_c_re;
  logic [32:0] square_c_im;
  logic [29:0] threshold_energy;

  // Square of a sum, which never exceeds 81,920 in size, so the result fits
  // 33 bits. A negative sum is inverted rather than negated and the missing
  // 2m + 1 is added back. Each cross product is summed once, doubled by its place.
  function automatic logic [32:0] square(input logic [17:0] value);
    logic [16:0] magnitude;
    logic [32:0] total;
    magnitude = value[16:0] ^ {17{value[17]}};
    total     = value[17] ? {15'd0, magnitude, 1'b1} : 33'd0;
    for (int i = 0; i < 17; i++) begin
      total = total + (33'(magnitude[i]) << (2 * i));
    end
    for (int i = 0; i < 16; i++) begin
      total = total + ((33'(magnitude >> (i + 1)) & {33{magnitude[i]}}) << (2 * i + 2));
    end
    square = total;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_bin   <= 5'd0;
    end else begin
      square_valid <= select_valid;
      square_bin   <= select_bin;
    end
  end

  always_ff @(posedge clk) begin
    square_t_re      <= square(sum_t_re);
    square_t_im      <= square(sum_t_im);
    square_c_re      <= square(sum_c_re);
    square_c_im      <= square(sum_c_im);
    threshold_energy <= threshold * sum_energy;
  end

  // STAGE 2: DECISION
  logic [33:0] power_t;
  logic [33:0] power_c;
  logic        detect_t;
  logic        detect_c;
  logic        choose_c;
  logic        decide_valid;
  logic        decide_hit;
  logic        decide_mode;
  logic [4:0]  decide_bin;
  logic [29:0] decide_power;    // P >> 4 of the chosen template

  assign power_t  = 34'(square_t_re) + 34'(square_t_im);
  assign power_c  = 34'(square_c_re) + 34'(square_c_im);
  assign detect_t = power_t[33:4] > threshold_energy;
  assign detect_c = power_c[33:4] > threshold_energy;
  assign choose_c = detect_c & (~detect_t | (power_c > power_t));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid  <= 1'b0;
      decide_hit    <= 1'b0;
      decide_mode   <= 1'b0;
      decide_bin    <= 5'd0;
      decide_power <= 30'd0;
    end else begin
      decide_valid  <= square_valid;
      decide_hit    <= square_valid & (detect_t | detect_c);
      decide_mode   <= choose_c;
      decide_bin    <= square_bin;
      decide_power <= choose_c ? power_c[33:4] : power_t[33:4];
    end
  end

  // STAGE 3: LEVEL AND OUTPUT
  // The level is 8 floor(log2 x) plus the three bits below the leading one,
  // with zeros taken below bit 0.
  logic [4:0]  leading_one;
  logic [2:0]  fraction;
  logic [31:0] padded;

  assign padded = {decide_power[28:0], 3'b000};

  always_comb begin
    leading_one = 5'd0;
    fraction    = 3'd0;
    for (int i = 0; i < 30; i++) begin
      if (decide_power[i]) begin
        leading_one = 5'(i);
        fraction    = padded[i +: 3];
      end
    end
  end

  // The detection fields hold between detections.
  logic detection;

  assign detection = decide_hit & rx_enable & history_filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid  <= 1'b0;
      det_bin    <= 5'd0;
      det_mode   <= 1'b0;
      det_level  <= 8'd0;
      sweep_done <= 1'b0;
    end else begin
      det_valid  <= detection;
      sweep_done <= decide_valid & (decide_bin == LAST_BIN);
      if (detection) begin
        det_bin   <= decide_bin;
        det_mode  <= decide_mode;
        det_level <= {leading_one, fraction};
      end
    end
  end

endmodule
