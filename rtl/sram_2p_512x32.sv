// Two-port 512x32 SRAM, write on port A and read on port B, with capture register and BIST ports.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        bist_own,   // functional ports disabled
  // write port
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_bm,
  // read port
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,   // registered read data
  // march ports, A writes and B reads
  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic [8:0]  bist_wr_addr,
  input  logic [31:0] bist_wr_data,
  input  logic        bist_rd_en,
  input  logic [8:0]  bist_rd_addr
);

  logic [31:0] macro_dout;
  logic [31:0] unused_dout;
  logic        wr_men;
  logic        rd_men;

  assign wr_men = wr_en & ~bist_own;
  assign rd_men = rd_en & ~bist_own;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (wr_men),
    .A_WEN      (wr_en),
    .A_REN      (1'b0),
    .A_ADDR     (wr_addr),
    .A_DIN      (wr_data),
    .A_DLY      (1'b1),
    .A_DOUT     (unused_dout),
    .A_BM       (wr_bm),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_wr_en),
    .A_BIST_WEN (bist_wr_en),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(bist_wr_addr),
    .A_BIST_DIN (bist_wr_data),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (rd_men),
    .B_WEN      (1'b0),
    .B_REN      (rd_en),
    .B_ADDR     (rd_addr),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (macro_dout),
    .B_BM       (32'd0),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_en),
    .B_BIST_MEN (bist_rd_en),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (bist_rd_en),
    .B_BIST_ADDR(bist_rd_addr),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

  // CAPTURE REGISTER
  // Read data leaves the macro late in the cycle, so every bit goes straight
  // into a flop at the pin. Functional logic and the march comparator share it.
  always_ff @(posedge clk) begin
    rd_data <= macro_dout;
  end

endmodule
