// SPI slave shift registers on spi_sclk, mode 0, most significant bit first.
module spi_shift (
  input  logic       spi_sclk,
  input  logic       shift_rst_n,    // low while spi_cs_n is high or the domain is in reset
  input  logic       domain_rst_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  // received byte, held until the next byte ends
  output logic [7:0] rx_byte,
  output logic       rx_first,       // the byte is a command
  output logic       rx_toggle,
  // byte to send, written on clk
  input  logic [7:0] tx_byte,
  input  logic       tx_toggle
);

  logic [2:0] bit_count;
  logic [6:0] in_shift;
  logic [7:0] out_shift;
  logic [1:0] byte_index;   // 0 command, 1 second byte, 2 every later byte
  logic       read_command;
  logic       byte_end;
  logic       tx_sync;
  logic       tx_seen;
  logic       tx_fresh;

  assign byte_end = (bit_count == 3'd7);

  // TX HANDSHAKE
  sync_bit u_tx_sync (
    .clk  (spi_sclk),
    .rst_n(domain_rst_n),
    .d    (tx_toggle),
    .q    (tx_sync)
  );

  assign tx_fresh = (tx_sync != tx_seen);

  // SHIFT STATE
  always_ff @(posedge spi_sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count    <= 3'd0;
      in_shift     <= 7'd0;
      out_shift    <= 8'd0;
      byte_index   <= 2'd0;
      read_command <= 1'b0;
    end else begin
      bit_count <= bit_count + 3'd1;
      in_shift  <= {in_shift[5:0], spi_mosi};
      if (byte_end) begin
        // A byte the clk side has not refreshed since the last boundary is
        // sent as zero rather than repeated.
        out_shift <= tx_fresh ? tx_byte : 8'd0;
        if (byte_index != 2'd2) begin
          byte_index <= byte_index + 2'd1;
        end
        if (byte_index == 2'd0) begin
          read_command <= ~in_shift[6];
        end
      end else begin
        out_shift <= {out_shift[6:0], 1'b0};
      end
    end
  end

  // BYTE HANDOFF
  // These survive spi_cs_n so that the last byte of a transfer still reaches clk.
  always_ff @(posedge spi_sclk or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      rx_byte   <= 8'd0;
      rx_first  <= 1'b0;
      rx_toggle <= 1'b0;
      tx_seen   <= 1'b0;
    end else if (byte_end) begin
      rx_byte   <= {in_shift, spi_mosi};
      rx_first  <= (byte_index == 2'd0);
      rx_toggle <= ~rx_toggle;
      tx_seen   <= tx_sync;
    end
  end

  assign spi_miso = out_shift[7] & read_command & (byte_index == 2'd2);

endmodule
