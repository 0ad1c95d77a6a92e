// IEEE 1149.1 TAP with IDCODE, BYPASS and the march test registers.
module jtag_tap (
  input  logic            tck,
  input  logic            trst_n,
  input  logic            rst_n,          // chip reset, clears the instruction
  input  logic            tms,
  input  logic            tdi,
  output logic            tdo,
  // march test, on clk
  output logic            bist_start_request,
  input  logic            bist_done,
  input  logic            bist_running,
  input  logic [5:0]      bist_fail,
  input  logic [5:0][8:0] bist_fail_addr,
  input  logic [15:0]     bist_cycles
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_START  = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE         = 32'h65742001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [79:0] dr_shift;        // IDCODE in bits 31:0, BIST_STATUS in all 80
  logic        bypass_bit;      // BYPASS and BIST_START
  logic        long_dr;
  logic        serial_out;
  logic        done_sync;
  logic        running_sync;
  logic [79:0] status_word;

  // STATE MACHINE
  always_comb begin
    if (tms) begin
      case (state)
        TEST_LOGIC_RESET: state_next = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    state_next = SELECT_DR;
        SELECT_DR:        state_next = SELECT_IR;
        CAPTURE_DR:       state_next = EXIT1_DR;
        SHIFT_DR:         state_next = EXIT1_DR;
        EXIT1_DR:         state_next = UPDATE_DR;
        PAUSE_DR:         state_next = EXIT2_DR;
        EXIT2_DR:         state_next = UPDATE_DR;
        UPDATE_DR:        state_next = SELECT_DR;
        SELECT_IR:        state_next = TEST_LOGIC_RESET;
        CAPTURE_IR:       state_next = EXIT1_IR;
        SHIFT_IR:         state_next = EXIT1_IR;
        EXIT1_IR:         state_next = UPDATE_IR;
        PAUSE_IR:         state_next = EXIT2_IR;
        EXIT2_IR:         state_next = UPDATE_IR;
        default:          state_next = SELECT_DR;
      endcase
    end else begin
      case (state)
        TEST_LOGIC_RESET: state_next = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state_next = RUN_TEST_IDLE;
        SELECT_DR:        state_next = CAPTURE_DR;
        CAPTURE_DR:       state_next = SHIFT_DR;
        SHIFT_DR:         state_next = SHIFT_DR;
        EXIT1_DR:         state_next = PAUSE_DR;
        PAUSE_DR:         state_next = PAUSE_DR;
        EXIT2_DR:         state_next = SHIFT_DR;
        UPDATE_DR:        state_next = RUN_TEST_IDLE;
        SELECT_IR:        state_next = CAPTURE_IR;
        CAPTURE_IR:       state_next = SHIFT_IR;
        SHIFT_IR:         state_next = SHIFT_IR;
        EXIT1_IR:         state_next = PAUSE_IR;
        PAUSE_IR:         state_next = PAUSE_IR;
        EXIT2_IR:         state_next = SHIFT_IR;
        default:          state_next = RUN_TEST_IDLE;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  // rst_n also returns the instruction to IDCODE and ends a start request.
  // With trst_n left high at power-up the state is unknown, and a TAP that
  // passes Update-DR on its way to Test-Logic-Reset must not start a march.
  logic ir_rst_n;

  assign ir_rst_n = trst_n & rst_n;

  always_ff @(posedge tck or negedge ir_rst_n) begin
    if (!ir_rst_n) begin
      ir_shift <= 4'b0001;
      ir       <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir       <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir       <= ir_shift;
        default:          ir_shift <= ir_shift;
      endcase
    end
  end

  // STATUS CAPTURE
  // Results change only while done is low, so they are sampled on tck only
  // behind the synchronized done flag.
  sync_bit u_done_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (bist_done),
    .q    (done_sync)
  );

  sync_bit u_running_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (bist_running),
    .q    (running_sync)
  );

  assign status_word = {bist_cycles & {16{done_sync}},
                        2'b00,
                        bist_fail_addr & {54{done_sync}},
                        bist_fail & {6{done_sync}},
                        running_sync,
                        done_sync};

  // DATA REGISTERS
  assign long_dr = (ir == IR_IDCODE) | (ir == IR_BIST_STATUS);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift   <= 80'd0;
      bypass_bit <= 1'b0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          bypass_bit <= 1'b0;
          if (ir == IR_BIST_STATUS) begin
            dr_shift <= status_word;
          end else begin
            dr_shift <= {48'd0, IDCODE};
          end
        end
        SHIFT_DR: begin
          bypass_bit <= tdi;
          dr_shift   <= {tdi, dr_shift[79:33], (ir == IR_IDCODE) ? tdi : dr_shift[32], dr_shift[31:1]};
        end
        default: begin
          bypass_bit <= bypass_bit;
        end
      endcase
    end
  end

  // MARCH START
  // High for the one tck period after Update-DR, so a trst_n pulse can only
  // end a request and never make one.
  always_ff @(posedge tck or negedge ir_rst_n) begin
    if (!ir_rst_n) begin
      bist_start_request <= 1'b0;
    end else begin
      bist_start_request <= (state == UPDATE_DR) & (ir == IR_BIST_START) & bypass_bit;
    end
  end

  // TDO
  always_comb begin
    if (state == SHIFT_IR) begin
      serial_out = ir_shift[0];
    end else if ((state == SHIFT_DR) & long_dr) begin
      serial_out = dr_shift[0];
    end else if (state == SHIFT_DR) begin
      serial_out = bypass_bit;
    end else begin
      serial_out = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= serial_out;
    end
  end

endmodule
