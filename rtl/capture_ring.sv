// Capture ring: two 512x64 banks with one writer and one read port.
module capture_ring (
  input  logic         clk,
  input  logic         rst_n,

  // writer
  input  logic         ring_wr_valid,
  input  logic [63:0]  ring_wr_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  tick_count,      // bits 9:0 address the word
  /* verilator lint_on UNUSEDSIGNAL */

  // demodulator read
  input  logic         dm_req,
  input  logic [9:0]   dm_addr,
  output logic         dm_grant,
  output logic [127:0] dm_data,
  output logic         dm_valid,

  // march ports
  input  logic         bist_own,
  input  logic         ring0_bist_en,
  input  logic         ring0_bist_men,
  input  logic         ring0_bist_wen,
  input  logic         ring0_bist_ren,
  input  logic [8:0]   ring0_bist_addr,
  input  logic [63:0]  ring0_bist_din,
  input  logic [63:0]  ring0_bist_bm,
  output logic [63:0]  ring0_dout,
  input  logic         ring1_bist_en,
  input  logic         ring1_bist_men,
  input  logic         ring1_bist_wen,
  input  logic         ring1_bist_ren,
  input  logic [8:0]   ring1_bist_addr,
  input  logic [63:0]  ring1_bist_din,
  input  logic [63:0]  ring1_bist_bm,
  output logic [63:0]  ring1_dout
);

  // ARBITRATION
  // The writer goes first and the demodulator takes any other cycle. No read
  // is granted while the march owns the banks, because the wrapper holds the
  // functional enable low and no data would come back.
  logic write_bank;
  logic dm_odd;

  assign write_bank = tick_count[0];
  assign dm_odd     = dm_addr[0];

  assign dm_grant = dm_req & ~ring_wr_valid & ~bist_own;

  // BANK ENABLES
  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic [1:0] bank_enable;

  assign bank_write[0] = ring_wr_valid & ~write_bank;
  assign bank_write[1] = ring_wr_valid & write_bank;
  assign bank_read[0]  = dm_grant;
  assign bank_read[1]  = dm_grant;
  assign bank_enable   = bank_write | bank_read;

  // ROW ADDRESSES
  // Word w + 1 of an odd w sits one row further on in bank 0.
  logic [8:0] dm_row0;
  logic [8:0] dm_row1;
  logic [8:0] row0;
  logic [8:0] row1;

  assign dm_row0 = dm_addr[9:1] + {8'd0, dm_odd};
  assign dm_row1 = dm_addr[9:1];

  always_comb begin
    if (ring_wr_valid) begin
      row0 = tick_count[9:1];
      row1 = tick_count[9:1];
    end else begin
      row0 = dm_row0;
      row1 = dm_row1;
    end
  end

  // BANKS
  sram_1p_512x64 u_ring0 (
    .clk      (clk),
    .bist_own (bist_own),
    .men      (bank_enable[0]),
    .wen      (bank_write[0]),
    .ren      (bank_read[0]),
    .addr     (row0),
    .din      (ring_wr_data),
    .bm       ({64{1'b1}}),
    .dout     (ring0_dout),
    .bist_en  (ring0_bist_en),
    .bist_men (ring0_bist_men),
    .bist_wen (ring0_bist_wen),
    .bist_ren (ring0_bist_ren),
    .bist_addr(ring0_bist_addr),
    .bist_din (ring0_bist_din),
    .bist_bm  (ring0_bist_bm)
  );

  sram_1p_512x64 u_ring1 (
    .clk      (clk),
    .bist_own (bist_own),
    .men      (bank_enable[1]),
    .wen      (bank_write[1]),
    .ren      (bank_read[1]),
    .addr     (row1),
    .din      (ring_wr_data),
    .bm       ({64{1'b1}}),
    .dout     (ring1_dout),
    .bist_en  (ring1_bist_en),
    .bist_men (ring1_bist_men),
    .bist_wen (ring1_bist_wen),
    .bist_ren (ring1_bist_ren),
    .bist_addr(ring1_bist_addr),
    .bist_din (ring1_bist_din),
    .bist_bm  (ring1_bist_bm)
  );

  // READ RETURN
  // Data leaves the capture registers two cycles after the grant, so the
  // grant and the word order travel two stages beside it.
  logic [1:0] dm_pending;
  logic [1:0] dm_odd_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_pending     <= 2'b00;
      dm_odd_pending <= 2'b00;
    end else begin
      dm_pending     <= {dm_pending[0], dm_grant};
      dm_odd_pending <= {dm_odd_pending[0], dm_odd};
    end
  end

  assign dm_valid = dm_pending[1];
  assign dm_data  = dm_odd_pending[1] ? {ring0_dout, ring1_dout} : {ring1_dout, ring0_dout};

endmodule
