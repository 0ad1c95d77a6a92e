// Correlator: history memory, sweep sequencer, template lanes and detection arbiter.
module correlator
  import makalu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        history_write_valid,
  input  logic        history_write_last,
  input  logic [8:0]  history_write_address,
  input  logic [1:0]  history_write_field,
  input  logic [15:0] history_write_data,
  input  logic        tick_valid,
  input  logic [31:0] tick_count,
  input  logic [7:0]  ticks_written,
  input  logic [7:0]  threshold,
  input  logic        rx_enable,
  output logic        det_valid,
  output logic [4:0]  det_bin,
  output logic        det_mode,
  output logic [7:0]  det_level,
  output logic [31:0] det_tick,
  output logic [9:0]  sweep_max,
  input  logic        bist_own,
  input  logic        history_bist_en,
  input  logic        history_bist_men,
  input  logic        history_bist_wen,
  input  logic        history_bist_ren,
  input  logic [8:0]  history_bist_addr,
  input  logic [63:0] history_bist_din,
  input  logic [63:0] history_bist_bm,
  output logic [63:0] history_dout
);

  // The sweep reads in rounds of eight cycles, lane l in slot l, so every lane
  // gets a word every eight cycles whatever LANES is. Slots from LANES on stay idle.
  localparam logic [9:0] READ_STEPS = 10'd512;
  localparam logic [9:0] LAST_STEP  = 10'd513;   // last lead MAC, two steps behind the reads

  // SWEEP SEQUENCER
  logic       reading;
  logic [9:0] sweep_step;
  logic [5:0] template_base;
  logic [6:0] mac_step;
  logic       read_request;
  logic [4:0] read_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      sweep_step    <= 10'd0;
      template_base <= 6'd0;
    end else if (history_write_last) begin
      reading       <= 1'b1;
      sweep_step    <= 10'd0;
      template_base <= ~tick_count[5:0] - 6'd1;
    end else if (reading) begin
      reading    <= (sweep_step != LAST_STEP);
      sweep_step <= sweep_step + 10'd1;
    end
  end

  assign read_request = reading & (sweep_step < READ_STEPS) & ({1'b0, sweep_step[2:0]} < 4'(LANES));
  assign read_bin     = 5'(sweep_step[8:7] * LANES) + 5'(sweep_step[2:0]);

  // MEMORY REQUEST
  // The channelizer's writes all come before the sweep's reads, so the two
  // never meet in one cycle.
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  memory_address;
  logic [15:0] write_data;
  logic [3:0]  write_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable  <= 1'b0;
      write_enable   <= 1'b0;
      read_enable    <= 1'b0;
      memory_address <= 9'd0;
      write_data     <= 16'd0;
      write_mask     <= 4'd0;
    end else begin
      memory_enable <= history_write_valid | read_request;
      write_enable  <= history_write_valid;
      read_enable   <= read_request;
      if (history_write_valid) begin
        memory_address <= history_write_address;
        write_data     <= history_write_data;
        write_mask     <= 4'd1 << history_write_field;
      end else if (read_request) begin
        memory_address <= {read_bin, sweep_step[6:3]};
      end
    end
  end

  sram_1p_512x64 u_history (
    .clk      (clk),
    .bist_own (bist_own),
    .men      (memory_enable),
    .wen      (write_enable),
    .ren      (read_enable),
    .addr     (memory_address),
    .din      ({4{write_data}}),
    .bm       ({{16{write_mask[3]}}, {16{write_mask[2]}}, {16{write_mask[1]}}, {16{write_mask[0]}}}),
    .dout     (history_dout),
    .bist_en  (history_bist_en),
    .bist_men (history_bist_men),
    .bist_wen (history_bist_wen),
    .bist_ren (history_bist_ren),
    .bist_addr(history_bist_addr),
    .bist_din (history_bist_din),
    .bist_bm  (history_bist_bm)
  );

  // LEAD CONTROL
  // Lane 0 takes this register's value a cycle later and every further lane one
  // cycle after the lane before it. A word read at step r sits in the capture
  // register at step r + 3, and its first multiply-accumulate runs at step r + 4.
  lane_control_t lead_control;
  logic [5:0]    template_index;
  logic          template_negative_i;
  logic          template_negative_q;

  assign mac_step       = sweep_step[6:0] - 7'd2;
  assign template_index = sweep_step[6:1] + template_base;

  correlator_templates u_templates (
    .index     (template_index),
    .template_c(sweep_step[0]),
    .negative_i(template_negative_i),
    .negative_q(template_negative_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_control <= '0;
    end else begin
      lead_control.load       <= reading & (sweep_step[2:0] == 3'd1) & (sweep_step < READ_STEPS);
      lead_control.mac_valid  <= reading & (sweep_step >= 10'd2);
      lead_control.first_word <= (mac_step[6:3] == 4'd0);
      lead_control.last_word  <= (mac_step[6:3] == 4'd15);
      lead_control.sample     <= mac_step[2:1];
      lead_control.template_c <= mac_step[0];
      lead_control.negative_i <= template_negative_i;
      lead_control.negative_q <= template_negative_q;
    end
  end

  // LANES
  // The last lane's control output ends the chain and is left open.
  /* verilator lint_off UNUSEDSIGNAL */
  lane_control_t [LANES:0]      lane_control;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][17:0]       lane_t_re;
  logic [LANES-1:0][17:0]       lane_t_im;
  logic [LANES-1:0][17:0]       lane_c_re;
  logic [LANES-1:0][17:0]       lane_c_im;
  logic [LANES-1:0][21:0]       lane_energy;

  assign lane_control[0] = lead_control;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    correlator_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .control_in  (lane_control[l]),
      .control     (lane_control[l+1]),
      .history_word(history_dout),
      .result_valid(lane_valid[l]),
      .t_re        (lane_t_re[l]),
      .t_im        (lane_t_im[l]),
      .c_re        (lane_c_re[l]),
      .c_im        (lane_c_im[l]),
      .energy      (lane_energy[l])
    );
  end

  // DETECTIONS
  logic sweep_done;

  detection_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .sweep_start   (tick_valid),
    .threshold     (threshold),
    .rx_enable     (rx_enable),
    .history_filled(ticks_written >= 8'd64),
    .lane_valid    (lane_valid),
    .lane_t_re     (lane_t_re),
    .lane_t_im     (lane_t_im),
    .lane_c_re     (lane_c_re),
    .lane_c_im     (lane_c_im),
    .lane_energy   (lane_energy),
    .det_valid     (det_valid),
    .det_bin       (det_bin),
    .det_mode      (det_mode),
    .det_level     (det_level),
    .sweep_done    (sweep_done)
  );

  assign det_tick = tick_count;

  // SWEEP TIME
  logic [9:0] sweep_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_cycles <= 10'd0;
      sweep_max    <= 10'd0;
    end else begin
      if (tick_valid) begin
        sweep_cycles <= 10'd1;
      end else if (sweep_cycles != 10'h3ff) begin
        sweep_cycles <= sweep_cycles + 10'd1;
      end
      if (sweep_done && (sweep_cycles > sweep_max)) begin
        sweep_max <= sweep_cycles;
      end
    end
  end

endmodule
