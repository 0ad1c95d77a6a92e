// 3-of-6 code word to nibble decoder with a validity flag.
module three_of_six (
  input  logic [5:0] code,
  output logic [3:0] nibble,
  output logic       valid
);

  always_comb begin
    valid = 1'b1;
    case (code)
      6'b010110: nibble = 4'h0;
      6'b001101: nibble = 4'h1;
      6'b001110: nibble = 4'h2;
      6'b001011: nibble = 4'h3;
      6'b011100: nibble = 4'h4;
      6'b011001: nibble = 4'h5;
      6'b011010: nibble = 4'h6;
      6'b010011: nibble = 4'h7;
      6'b101100: nibble = 4'h8;
      6'b100101: nibble = 4'h9;
      6'b100110: nibble = 4'hA;
      6'b100011: nibble = 4'hB;
      6'b110100: nibble = 4'hC;
      6'b110001: nibble = 4'hD;
      6'b110010: nibble = 4'hE;
      6'b101001: nibble = 4'hF;
      default: begin
        nibble = 4'h0;
        valid = 1'b0;
      end
    endcase
  end

endmodule
