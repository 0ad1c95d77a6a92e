// Runs one march pass through the TAP of the chip netlist and prints the status it reads back.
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
  longint      cycle = 0;
  longint      started;
  int          polls;
  int          max_polls;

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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TAP
  // TMS and TDI change after the falling edge of tck, and TDO is sampled
  // just before the rising edge.
  task automatic tap_clock(input logic mode, input logic data);
    tms = mode;
    tdi = data;
    #(TCK_HALF);
    tdo_seen = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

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

  // SEQUENCE
  initial begin
    if (!$value$plusargs("polls=%d", max_polls)) begin
      max_polls = 40;
    end

    #(3 * TCK_HALF) trst_n = 1'b1;
    #(4 * TCK_HALF) rst_n = 1'b1;
    repeat (20) @(posedge clk);
    repeat (5) tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);

    tap_instruction(IR_BIST_START);
    tap_data(1, 80'd1, result);
    started = cycle;

    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_data(80, 80'd0, result);
      polls++;
      $display("POLL %0d %b", polls, result);
    end while (result[0] !== 1'b1 && polls < max_polls);

    if (result[0] === 1'b1) begin
      $display("DONE %b %0d", result, cycle - started);
    end else begin
      $display("TIMEOUT after %0d polls", polls);
    end
    $finish;
  end

endmodule
