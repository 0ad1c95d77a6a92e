// Pulses rst_n with every input known and reports each output or memory control left unknown.
`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_HALF = 8.695 / 2.0;   // 115 MHz
  localparam real TCK_HALF = 50.0;          // 10 MHz
  localparam int  SETTLE = 8;               // clk cycles from the release to the first check
  localparam int  WINDOW = 256;             // clk cycles checked
  localparam int  OUTPUTS = 10;            // the outputs of the domains that rst_n resets
  localparam int  CONTROLS = 17;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       tck = 1'b0;
  logic       trst_n = 1'b1;
  logic       spi_miso;
  logic       irq;
  logic [7:0] status;
  logic       tdo;
  logic [OUTPUTS-1:0]  outputs;
  logic [CONTROLS-1:0] controls;
  logic [OUTPUTS-1:0]  outputs_reported = '0;
  logic [CONTROLS-1:0] controls_reported = '0;
  int         unknown = 0;

  makalu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_data  (8'd0),
    .sample_strobe(1'b0),
    .sample_iq    (1'b0),
    .spi_sclk     (1'b0),
    .spi_cs_n     (1'b1),
    .spi_mosi     (1'b0),
    .spi_miso     (spi_miso),
    .irq          (irq),
    .status       (status),
    .tck          (tck),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0)
  );

  // CLOCKS
  // tck runs with TMS high, which takes the TAP to Test-Logic-Reset without
  // trst_n in silicon and in the RTL. The gates of a netlist do not resolve
  // an unknown TAP state this way, so tdo, the TAP's own output, is judged
  // after trst_n, the TAP's reset, and the rest after rst_n alone.
  always #(CLK_HALF) clk = ~clk;
  always #(TCK_HALF) tck = ~tck;

  // WATCHED SIGNALS
  assign outputs = {status, irq, spi_miso};

`ifdef NETLIST
  assign controls = {
    dut.\u_core.u_frame_queue.u_queue1.u_macro .B_BIST_EN,
    dut.\u_core.u_frame_queue.u_queue1.u_macro .B_MEN,
    dut.\u_core.u_frame_queue.u_queue1.u_macro .A_BIST_EN,
    dut.\u_core.u_frame_queue.u_queue1.u_macro .A_MEN,
    dut.\u_core.u_frame_queue.u_queue0.u_macro .B_BIST_EN,
    dut.\u_core.u_frame_queue.u_queue0.u_macro .B_MEN,
    dut.\u_core.u_frame_queue.u_queue0.u_macro .A_BIST_EN,
    dut.\u_core.u_frame_queue.u_queue0.u_macro .A_MEN,
    dut.\u_core.u_demodulator.u_context.u_macro .A_BIST_EN,
    dut.\u_core.u_demodulator.u_context.u_macro .A_MEN,
    dut.\u_core.u_correlator.u_history.u_macro .A_BIST_EN,
    dut.\u_core.u_correlator.u_history.u_macro .A_MEN,
    dut.\u_core.u_capture_ring.u_ring1.u_macro .A_BIST_EN,
    dut.\u_core.u_capture_ring.u_ring1.u_macro .A_MEN,
    dut.\u_core.u_capture_ring.u_ring0.u_macro .A_BIST_EN,
    dut.\u_core.u_capture_ring.u_ring0.u_macro .A_MEN,
    dut.\u_core.bist_own .Q
  };
`else
  assign controls = {
    dut.u_core.u_frame_queue.u_queue1.u_macro.B_BIST_EN,
    dut.u_core.u_frame_queue.u_queue1.u_macro.B_MEN,
    dut.u_core.u_frame_queue.u_queue1.u_macro.A_BIST_EN,
    dut.u_core.u_frame_queue.u_queue1.u_macro.A_MEN,
    dut.u_core.u_frame_queue.u_queue0.u_macro.B_BIST_EN,
    dut.u_core.u_frame_queue.u_queue0.u_macro.B_MEN,
    dut.u_core.u_frame_queue.u_queue0.u_macro.A_BIST_EN,
    dut.u_core.u_frame_queue.u_queue0.u_macro.A_MEN,
    dut.u_core.u_demodulator.u_context.u_macro.A_BIST_EN,
    dut.u_core.u_demodulator.u_context.u_macro.A_MEN,
    dut.u_core.u_correlator.u_history.u_macro.A_BIST_EN,
    dut.u_core.u_correlator.u_history.u_macro.A_MEN,
    dut.u_core.u_capture_ring.u_ring1.u_macro.A_BIST_EN,
    dut.u_core.u_capture_ring.u_ring1.u_macro.A_MEN,
    dut.u_core.u_capture_ring.u_ring0.u_macro.A_BIST_EN,
    dut.u_core.u_capture_ring.u_ring0.u_macro.A_MEN,
    dut.u_core.bist_own
  };
`endif

  // Names in bit order, from bit 0
  string output_names [OUTPUTS] = '{"spi_miso", "irq", "status[0]", "status[1]", "status[2]", "status[3]",
                                     "status[4]", "status[5]", "status[6]", "status[7]"};
  string control_names [CONTROLS] = '{"u_core.bist_own", "ring0 A_MEN", "ring0 A_BIST_EN", "ring1 A_MEN",
                                      "ring1 A_BIST_EN", "history A_MEN", "history A_BIST_EN", "context A_MEN",
                                      "context A_BIST_EN", "queue0 A_MEN", "queue0 A_BIST_EN", "queue0 B_MEN",
                                      "queue0 B_BIST_EN", "queue1 A_MEN", "queue1 A_BIST_EN", "queue1 B_MEN",
                                      "queue1 B_BIST_EN"};

  // SEQUENCE
  // Each unknown signal is reported once, at the first cycle it is seen.
  initial begin
    #(2 * TCK_HALF) rst_n = 1'b0;
    #(20 * TCK_HALF) rst_n = 1'b1;
    repeat (SETTLE) @(posedge clk);
    for (int cycle = 0; cycle < WINDOW; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(outputs[index]) && !outputs_reported[index]) begin
          outputs_reported[index] = 1'b1;
          unknown++;
          $display("UNKNOWN %s %b at cycle %0d after the release", output_names[index], outputs[index], SETTLE + cycle);
        end
      end
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index]) && !controls_reported[index]) begin
          controls_reported[index] = 1'b1;
          unknown++;
          $display("UNKNOWN %s %b at cycle %0d after the release", control_names[index], controls[index], SETTLE + cycle);
        end
      end
    end

    // TAP OUTPUT
    trst_n = 1'b0;
    #(4 * TCK_HALF) trst_n = 1'b1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge tck);
      if ($isunknown(tdo)) begin
        unknown++;
        $display("UNKNOWN tdo %b at tck cycle %0d after trst_n", tdo, cycle);
        break;
      end
    end
    $display("CHECKED %0d outputs and %0d controls over %0d cycles, and tdo after trst_n, %0d unknown",
             OUTPUTS, CONTROLS, WINDOW, unknown);
    $finish;
  end

endmodule
