// Runs the production BIST sequence through the TAP of the chip netlist and prints what TDO returns.
`timescale 1ns/1ps

module bist_tb;

  localparam real CLK_HALF = 8.695 / 2.0;   // 115 MHz
  localparam real TCK_HALF = 50.0;          // 10 MHz
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  logic        tdo;
  logic        spi_miso;
  logic        irq;
  logic [7:0]  status;
  logic        tdo_seen;
  logic [3:0]  captured;
  logic [79:0] result;
  int          tck_count = 0;
  int          step_start;
  int          wait_tck;
  int          trst_at;
  int          rst_at;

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
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0)
  );

  // CLOCK
  always #(CLK_HALF) clk = ~clk;

  // TAP
  // TMS and TDI change after the falling edge of tck, and TDO is sampled
  // just before the rising edge.
  task automatic tap_clock(input logic mode, input logic data);
    tms = mode;
    tdi = data;
    #(TCK_HALF);
    tdo_seen = tdo;
    tck = 1'b1;
    tck_count++;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  // From Run-Test/Idle through Update-IR back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code);
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b0, 1'b0);
    for (int k = 0; k < 4; k++) begin
      tap_clock(k == 3, code[k]);
      captured[k] = tdo_seen;
    end
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
    $display("IR %b %b", code, captured);
  endtask

  // From Run-Test/Idle through Update-DR back to Run-Test/Idle, bit 0 first
  task automatic tap_data(input int length, input logic [79:0] data, output logic [79:0] out);
    out = '0;
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b0, 1'b0);
    for (int k = 0; k < length; k++) begin
      tap_clock(k == length - 1, data[k]);
      out[k] = tdo_seen;
    end
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
  endtask

  task automatic step_done(input int number);
    $display("STEP %0d %0d", number, tck_count - step_start);
    step_start = tck_count;
  endtask

  // Either reset is pulsed with tck stopped, after which the TAP holds IDCODE
  // and BIST_STATUS is loaded again.
  task automatic reset_in_march(input bit tap_reset);
    #(TCK_HALF);
    if (tap_reset) begin
      trst_n = 1'b0;
      #(2 * TCK_HALF) trst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      repeat (20) @(posedge clk);
      #1 rst_n = 1'b1;
    end
    #(TCK_HALF);
    $display("RESET %0s", tap_reset ? "trst_n" : "rst_n");
    if (tap_reset) begin
      tap_clock(1'b0, 1'b0);
    end
    tap_instruction(IR_BIST_STATUS);
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("wait=%d", wait_tck)) begin
      $fatal(1, "no +wait given");
    end
    if (!$value$plusargs("trst_at=%d", trst_at)) begin
      trst_at = -1;
    end
    if (!$value$plusargs("rst_at=%d", rst_at)) begin
      rst_at = -1;
    end

    // Power-up with both resets low and clk running
    repeat (20) @(posedge clk);
    #1 trst_n = 1'b1;
    repeat (10) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    step_start = tck_count;

    repeat (5) tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
    step_done(1);

    tap_data(32, 80'd0, result);
    $display("IDCODE %b", result[31:0]);
    step_done(2);

    tap_instruction(IR_BIST_START);
    step_done(3);

    tap_data(1, 80'd1, result);
    step_done(4);

    tap_instruction(IR_BIST_STATUS);
    step_done(5);

    for (int k = 0; k < wait_tck; k++) begin
      if (k == trst_at || k == rst_at) begin
        reset_in_march(k == trst_at);
      end
      tap_clock(1'b0, 1'b0);
    end
    step_done(6);

    tap_data(80, 80'd0, result);
    $display("STATUS %b", result);
    $display("PINS %b %b %b", status, irq, spi_miso);
    step_done(7);

    #(TCK_HALF) rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #1 rst_n = 1'b1;
    $display("END %0d", tck_count);
    $finish;
  end

endmodule
