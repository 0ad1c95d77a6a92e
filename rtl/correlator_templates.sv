// Template signs of the T-mode and C-mode headers, whose coefficients are 5 (+-1 +-j) a half-chip.
module correlator_templates
  import makalu_pkg::*;
(
  input  logic [5:0] index,      // half-chip, 0 the oldest
  input  logic       template_c,
  output logic       negative_i,
  output logic       negative_q
);

  // Signs of cos and sin of each half-chip's phase, cos in the upper bit of the
  // pair. The phase is counted in eighths of a turn. Every half-chip turns it by
  // two, forward for a chip of 1, and is sampled at its middle, so it is odd.
  function automatic logic [127:0] phase_signs(input logic [31:0] chips);
    int turn;
    int step;
    int octant;
    phase_signs = '0;
    turn        = 0;
    for (int m = 0; m < 64; m++) begin
      step   = chips[31 - m / 2] ? 1 : -1;
      octant = (2 * turn + step) & 7;
      turn   = turn + step;
      phase_signs[2*m+1] = (octant == 3) || (octant == 5);
      phase_signs[2*m]   = (octant == 5) || (octant == 7);
    end
  endfunction

  localparam logic [127:0] SIGNS_T = phase_signs(TEMPLATE_T_CHIPS);
  localparam logic [127:0] SIGNS_C = phase_signs(TEMPLATE_C_CHIPS);

  assign {negative_i, negative_q} = template_c ? SIGNS_C[2*index +: 2] : SIGNS_T[2*index +: 2];

endmodule
