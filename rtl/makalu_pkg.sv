// Sizes, tables and chip sequences shared by the receiver's units.
package makalu_pkg;

  // SIZES
  localparam int LANES = 6;
  localparam int BINS  = 4 * LANES;

  // CHIP SEQUENCES
  // Written oldest chip first, so the first chip sent is the most significant bit.
  localparam logic [9:0]  SYNC_T          = 10'b0000111101;
  localparam logic [15:0] SYNC_C_FORMAT_A = 16'b0101010000111101;
  localparam logic [15:0] SYNC_C_FORMAT_B = 16'b0101010011001101;

  localparam logic [31:0] TEMPLATE_T_CHIPS = {{11{2'b01}}, SYNC_T};
  localparam logic [31:0] TEMPLATE_C_CHIPS = {6'b010101, SYNC_T, SYNC_C_FORMAT_A};

  // QUARTER-WAVE SINE
  // Entry i is floor(127 sin(2 pi i / 256) + 0.5).
  function automatic logic [6:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0:   quarter_sine = 7'd0;
      7'd1:   quarter_sine = 7'd3;
      7'd2:   quarter_sine = 7'd6;
      7'd3:   quarter_sine = 7'd9;
      7'd4:   quarter_sine = 7'd12;
      7'd5:   quarter_sine = 7'd16;
      7'd6:   quarter_sine = 7'd19;
      7'd7:   quarter_sine = 7'd22;
      7'd8:   quarter_sine = 7'd25;
      7'd9:   quarter_sine = 7'd28;
      7'd10:  quarter_sine = 7'd31;
      7'd11:  quarter_sine = 7'd34;
      7'd12:  quarter_sine = 7'd37;
      7'd13:  quarter_sine = 7'd40;
      7'd14:  quarter_sine = 7'd43;
      7'd15:  quarter_sine = 7'd46;
      7'd16:  quarter_sine = 7'd49;
      7'd17:  quarter_sine = 7'd51;
      7'd18:  quarter_sine = 7'd54;
      7'd19:  quarter_sine = 7'd57;
      7'd20:  quarter_sine = 7'd60;
      7'd21:  quarter_sine = 7'd63;
      7'd22:  quarter_sine = 7'd65;
      7'd23:  quarter_sine = 7'd68;
      7'd24:  quarter_sine = 7'd71;
      7'd25:  quarter_sine = 7'd73;
      7'd26:  quarter_sine = 7'd76;
      7'd27:  quarter_sine = 7'd78;
      7'd28:  quarter_sine = 7'd81;
      7'd29:  quarter_sine = 7'd83;
      7'd30:  quarter_sine = 7'd85;
      7'd31:  quarter_sine = 7'd88;
      7'd32:  quarter_sine = 7'd90;
      7'd33:  quarter_sine = 7'd92;
      7'd34:  quarter_sine = 7'd94;
      7'd35:  quarter_sine = 7'd96;
      7'd36:  quarter_sine = 7'd98;
      7'd37:  quarter_sine = 7'd100;
      7'd38:  quarter_sine = 7'd102;
      7'd39:  quarter_sine = 7'd104;
      7'd40:  quarter_sine = 7'd106;
      7'd41:  quarter_sine = 7'd107;
      7'd42:  quarter_sine = 7'd109;
      7'd43:  quarter_sine = 7'd111;
      7'd44:  quarter_sine = 7'd112;
      7'd45:  quarter_sine = 7'd113;
      7'd46:  quarter_sine = 7'd115;
      7'd47:  quarter_sine = 7'd116;
      7'd48:  quarter_sine = 7'd117;
      7'd49:  quarter_sine = 7'd118;
      7'd50:  quarter_sine = 7'd120;
      7'd51:  quarter_sine = 7'd121;
      7'd52:  quarter_sine = 7'd122;
      7'd53:  quarter_sine = 7'd122;
      7'd54:  quarter_sine = 7'd123;
      7'd55:  quarter_sine = 7'd124;
      7'd56:  quarter_sine = 7'd125;
      7'd57:  quarter_sine = 7'd125;
      7'd58:  quarter_sine = 7'd126;
      7'd59:  quarter_sine = 7'd126;
      7'd60:  quarter_sine = 7'd126;
      7'd61:  quarter_sine = 7'd127;
      7'd62:  quarter_sine = 7'd127;
      7'd63:  quarter_sine = 7'd127;
      default: quarter_sine = 7'd127;  // entry 64
    endcase
  endfunction

  // Sine of an 8-bit phase (a fraction of a turn), scaled by 127.
  function automatic logic signed [7:0] sine(input logic [7:0] phase);
    logic [6:0] index;
    logic [7:0] magnitude;
    index     = phase[6] ? 7'd0 - phase[6:0] : phase[6:0];
    magnitude = {1'b0, quarter_sine(index)};
    sine      = phase[7] ? 8'd0 - magnitude : magnitude;
  endfunction

  // LANE CONTROL
  // One correlator lane's work for one cycle. Each lane passes its own copy
  // to the next lane a cycle later.
  typedef struct packed {
    logic              load;        // capture register holds this lane's word
    logic              mac_valid;
    logic              first_word;  // word 0 of a bin
    logic              last_word;   // word 15 of a bin
    logic [1:0]        sample;      // field of the word
    logic              template_c;  // 0 for the T template, 1 for the C template
    logic              negative_i;  // template coefficient is -5 rather than 5
    logic              negative_q;
  } lane_control_t;

endpackage
