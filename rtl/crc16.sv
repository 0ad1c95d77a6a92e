// Byte-wide CRC-16 update, most significant bit first, polynomial 0x3D65.
module crc16 (
  input  logic [15:0] crc,
  input  logic [7:0]  data,
  output logic [15:0] next
);

  localparam logic [15:0] POLYNOMIAL = 16'h3D65;

  always_comb begin
    next = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[15] ? {next[14:0], 1'b0} ^ POLYNOMIAL : {next[14:0], 1'b0};
    end
  end

endmodule
