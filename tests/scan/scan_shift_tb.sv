// Shifts random bits into every scan chain of the chip netlist and prints what leaves.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;  // 25 MHz shift

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] sample_data = 8'd0;
  logic [7:0] status;
  logic       irq;
  logic       spi_miso;
  logic       tdo;
  logic [31:0] random = 32'h1234_5678;
  int         cycles;

  makalu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_data  (sample_data),
    .sample_strobe(1'b0),
    .sample_iq    (1'b0),
    .spi_sclk     (clk),
    .spi_cs_n     (1'b1),
    .spi_mosi     (1'b0),
    .spi_miso     (spi_miso),
    .irq          (irq),
    .status       (status),
    .tck          (1'b0),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .trst_n       (1'b0),
    .test_mode    (1'b1),
    .scan_en      (1'b1)
  );

  // SHIFT
  // New bits go in at each falling edge, after status has been read, and
  // every rising edge of clk and spi_sclk moves the chains by one flop.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    #(PERIOD);
    rst_n = 1'b1;
    #(PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      random = random ^ (random << 13);
      random = random ^ (random >> 17);
      random = random ^ (random << 5);
      sample_data = random[7:0];
      $display("SHIFT %0d %b %b", cycle, sample_data, status);
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
