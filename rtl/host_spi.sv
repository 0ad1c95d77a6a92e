// Host interface: SPI slave on spi_sclk and its register file on clk.
module host_spi (
  input  logic        clk,
  input  logic        rst_n,          // core reset
  input  logic        rst_n_pad,      // raw pad reset, used in test mode
  input  logic        test_mode,
  // SPI pins
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  // receiver controls and events
  output logic [7:0]  threshold,
  output logic        rx_enable,
  output logic        pause,
  input  logic        lost_pulse,
  input  logic        crc_error_pulse,
  input  logic        overrun_pulse,
  input  logic        nosync_pulse,
  input  logic        frame_pulse,
  input  logic [7:0]  ctx_valid,
  input  logic        bist_own,
  input  logic [7:0]  ticks_written,
  input  logic [31:0] tick_count,
  input  logic [9:0]  sweep_max,
  // frame queue
  input  logic [9:0]  fifo_words,
  output logic        fifo_rd_en,
  output logic        fifo_rd_next,
  input  logic [31:0] fifo_rd_data,
  output logic        fifo_pop
);

  logic       cs_n_sync;
  logic       spi_enable;
  logic       domain_rst_n;
  logic       shift_rst_n;
  logic [7:0] rx_byte;
  logic       rx_first;
  logic       rx_toggle;
  logic [7:0] tx_byte;
  logic       tx_toggle;

  // SPI DOMAIN RESET
  // After rst_n the SPI domain waits for spi_cs_n to be seen high, so a reset
  // that ends inside a transfer never releases the shift state mid-byte.
  sync_bit u_cs_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_cs_n),
    .q    (cs_n_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_enable <= 1'b0;
    end else if (cs_n_sync) begin
      spi_enable <= 1'b1;
    end
  end

  assign domain_rst_n = test_mode ? rst_n_pad : spi_enable;
  assign shift_rst_n  = test_mode ? rst_n_pad : (spi_enable & ~spi_cs_n);

  // SHIFT DOMAIN
  spi_shift u_shift (
    .spi_sclk    (spi_sclk),
    .shift_rst_n (shift_rst_n),
    .domain_rst_n(domain_rst_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rx_byte     (rx_byte),
    .rx_first    (rx_first),
    .rx_toggle   (rx_toggle),
    .tx_byte     (tx_byte),
    .tx_toggle   (tx_toggle)
  );

  // REGISTER FILE
  spi_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_byte        (rx_byte),
    .rx_first       (rx_first),
    .rx_toggle      (rx_toggle),
    .tx_byte        (tx_byte),
    .tx_toggle      (tx_toggle),
    .irq            (irq),
    .threshold      (threshold),
    .rx_enable      (rx_enable),
    .pause          (pause),
    .lost_pulse     (lost_pulse),
    .crc_error_pulse(crc_error_pulse),
    .overrun_pulse  (overrun_pulse),
    .nosync_pulse   (nosync_pulse),
    .frame_pulse    (frame_pulse),
    .ctx_valid      (ctx_valid),
    .bist_own       (bist_own),
    .ticks_written  (ticks_written),
    .tick_count     (tick_count),
    .sweep_max      (sweep_max),
    .fifo_words     (fifo_words),
    .fifo_rd_en     (fifo_rd_en),
    .fifo_rd_next   (fifo_rd_next),
    .fifo_rd_data   (fifo_rd_data),
    .fifo_pop       (fifo_pop)
  );

endmodule
