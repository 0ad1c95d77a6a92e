// Demodulator frame decoder: sync hunt, mode, line codes, blocks and CRC.
module demod_decoder (
  input  logic        clk,
  input  logic        rst_n,

  // context state
  input  logic        load_word2,
  input  logic        load_word3,
  input  logic [63:0] load_data,
  output logic [63:0] store_word2,
  output logic [36:0] store_word3,

  // chips from the datapath
  input  logic        chip_valid,
  input  logic        chip_value,
  input  logic        chip_word,
  output logic        hunting,
  output logic        finished,
  output logic        sync_found,       // arrival has just been set
  output logic        resync,           // the sync word has come again in the data
  output logic        resume,           // the sync word was noise, the hunt goes on
  output logic        hunt_short,       // under SETTLE_CHIPS chips hunted so far
  input  logic        duplicate,        // another context holds this arrival

  // slot
  input  logic [31:0] tick_count,
  input  logic [9:0]  slot_pointer,
  input  logic [2:0]  slot_context,

  // staging
  output logic        stage_wr_en,
  output logic [8:0]  stage_wr_addr,
  output logic [31:0] stage_wr_data,
  output logic [31:0] stage_wr_bm,

  // frame result
  output logic        result_commit,
  output logic        result_fail,
  output logic        result_nosync,
  output logic        result_duplicate,
  output logic [8:0]  frame_length,
  output logic [1:0]  frame_mode,
  output logic [31:0] arrival
);

  localparam logic [1:0]  HUNT = 2'd0;
  localparam logic [1:0]  MODE = 2'd1;
  localparam logic [1:0]  DATA = 2'd2;
  localparam logic [1:0]  FINISHED = 2'd3;

  localparam logic [1:0]  KIND_NRZ = 2'd0;
  localparam logic [1:0]  KIND_CODED = 2'd1;
  localparam logic [1:0]  KIND_FIRST = 2'd2;

  localparam logic [11:0] SYNC_TAIL = {2'b01, makalu_pkg::SYNC_T};
  localparam logic [6:0]  HUNT_LIMIT = 7'd95;
  localparam logic [6:0]  SETTLE_CHIPS = 7'd16;

  // CONTEXT STATE
  logic [1:0]  fstate;
  logic [6:0]  chips;
  logic [15:0] shift;
  logic [1:0]  mode;
  logic [7:0]  length_field;
  logic [8:0]  index;             // stored bytes so far
  logic [6:0]  block_left;        // data bytes still to come in this block
  logic [1:0]  crc_phase;         // 0 data, 1 and 2 the CRC bytes
  logic [15:0] crc;

  // WORKING REGISTERS
  logic        byte_pending;
  logic [1:0]  byte_kind;
  logic [7:0]  stage_byte;
  logic [1:0]  stage_lane;

  // CHIP STAGE
  // The chip's word is written and less than 1024 words old, so its upper bits
  // follow from the tick count.
  logic [15:0] shift_next;
  logic [9:0]  chip_word_low;
  logic [31:0] chip_tick;

  assign shift_next = {shift[14:0], chip_value};
  assign chip_word_low = slot_pointer + {9'd0, chip_word};
  assign chip_tick = {tick_count[31:10] - {21'd0, tick_count[9:0] < chip_word_low}, chip_word_low};

  // BYTE STAGE
  logic [11:0] twelve;
  logic [3:0]  high_nibble;
  logic [3:0]  low_nibble;
  logic        high_valid;
  logic        low_valid;
  logic [7:0]  value;
  logic        code_ok;
  logic        first;
  logic        length_bad;
  logic [7:0]  length_now;
  logic [8:0]  total;
  logic [6:0]  first_block;
  logic [6:0]  block_now;
  logic [8:0]  left;
  logic [15:0] crc_next;

  assign twelve = (byte_kind == KIND_FIRST) ? shift[15:4] : shift[11:0];

  three_of_six u_high (
    .code  (twelve[11:6]),
    .nibble(high_nibble),
    .valid (high_valid)
  );

  three_of_six u_low (
    .code  (twelve[5:0]),
    .nibble(low_nibble),
    .valid (low_valid)
  );

  crc16 u_crc (
    .crc (crc),
    .data(value),
    .next(crc_next)
  );

  assign value = (byte_kind == KIND_NRZ) ? shift[7:0] : {high_nibble, low_nibble};
  assign code_ok = (byte_kind == KIND_NRZ) | (high_valid & low_valid);
  assign first = (index == 9'd0) & (crc_phase == 2'd0);

  // Format B has no block layout for L of 128 or 129, so those fail like a bad code.
  assign length_bad = (mode == 2'd2) ? (value < 8'd12) | (value == 8'd128) | (value == 8'd129)
                                     : (value < 8'd9);
  assign length_now = first ? value : length_field;
  assign total = (mode != 2'd2) ? {1'b0, length_now} + 9'd1
               : (length_now <= 8'd127) ? {1'b0, length_now} - 9'd1
               : {1'b0, length_now} - 9'd3;
  assign first_block = (mode != 2'd2) ? 7'd10
                     : (value >= 8'd127) ? 7'd126
                     : value[6:0] - 7'd1;
  assign block_now = first ? first_block : block_left;
  assign left = total - index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fstate <= HUNT;
      chips <= '0;
      shift <= '0;
      mode <= '0;
      length_field <= '0;
      index <= '0;
      block_left <= '0;
      crc_phase <= '0;
      crc <= '0;
      arrival <= '0;
      byte_pending <= 1'b0;
      byte_kind <= KIND_NRZ;
      result_commit <= 1'b0;
      result_fail <= 1'b0;
      result_nosync <= 1'b0;
      result_duplicate <= 1'b0;
      sync_found <= 1'b0;
      resync <= 1'b0;
      resume <= 1'b0;
      stage_wr_en <= 1'b0;
      stage_wr_addr <= '0;
      stage_byte <= '0;
      stage_lane <= '0;
    end else begin
      // state load
      if (load_word2) begin
        arrival <= load_data[31:0];
        crc <= load_data[47:32];
        shift <= load_data[63:48];
        result_commit <= 1'b0;
        result_fail <= 1'b0;
        result_nosync <= 1'b0;
        result_duplicate <= 1'b0;
      end
      if (load_word3) begin
        fstate <= load_data[1:0];
        chips <= load_data[8:2];
        mode <= load_data[10:9];
        length_field <= load_data[18:11];
        index <= load_data[27:19];
        block_left <= load_data[34:28];
        crc_phase <= load_data[36:35];
      end

      // chip stage
      byte_pending <= 1'b0;
      sync_found <= 1'b0;
      resync <= 1'b0;
      if (chip_valid) begin
        shift <= shift_next;
        if ((fstate == DATA) && (shift_next[11:0] == SYNC_TAIL)) begin
          resync <= 1'b1;
        end
        case (fstate)
          HUNT: begin
            if (shift_next[11:0] == SYNC_TAIL) begin
              fstate <= MODE;
              chips <= '0;
              arrival <= chip_tick;
              sync_found <= 1'b1;
            end else if (chips == HUNT_LIMIT) begin
              fstate <= FINISHED;
              result_nosync <= 1'b1;
            end else begin
              chips <= chips + 7'd1;
            end
          end
          MODE: begin
            if (chips == 7'd15) begin
              fstate <= DATA;
              if (shift_next == makalu_pkg::SYNC_C_FORMAT_A) begin
                mode <= 2'd1;
                chips <= '0;
              end else if (shift_next == makalu_pkg::SYNC_C_FORMAT_B) begin
                mode <= 2'd2;
                chips <= '0;
              end else begin
                // T mode: these 16 chips were data, so the first byte is due now
                mode <= 2'd0;
                chips <= 7'd4;
                byte_pending <= 1'b1;
                byte_kind <= KIND_FIRST;
              end
            end else begin
              chips <= chips + 7'd1;
            end
          end
          DATA: begin
            if (chips == ((mode == 2'd0) ? 7'd11 : 7'd7)) begin
              chips <= '0;
              byte_pending <= 1'b1;
              byte_kind <= (mode == 2'd0) ? KIND_CODED : KIND_NRZ;
            end else begin
              chips <= chips + 7'd1;
            end
          end
          default: begin
          end
        endcase
      end

      // byte stage
      // A T-mode first byte that is no 3-of-6 code follows a sync word found
      // in noise, so the hunt goes on rather than losing the frame behind it.
      stage_wr_en <= 1'b0;
      resume <= 1'b0;
      if (byte_pending) begin
        if (!code_ok && (byte_kind == KIND_FIRST)) begin
          fstate <= HUNT;
          chips <= '0;
          resume <= 1'b1;
        end else if (!code_ok || (first && length_bad)) begin
          fstate <= FINISHED;
          result_fail <= 1'b1;
        end else begin
          case (crc_phase)
            2'd0: begin
              crc <= crc_next;
              length_field <= length_now;
              index <= index + 9'd1;
              block_left <= block_now - 7'd1;
              if (block_now == 7'd1) begin
                crc_phase <= 2'd1;
              end
              stage_wr_en <= 1'b1;
              stage_wr_addr <= {slot_context, index[7:2]};
              stage_byte <= value;
              stage_lane <= index[1:0];
            end
            2'd1: begin
              if (value == ~crc[15:8]) begin
                crc_phase <= 2'd2;
              end else begin
                fstate <= FINISHED;
                result_fail <= 1'b1;
              end
            end
            default: begin
              if (value == ~crc[7:0]) begin
                crc <= '0;
                crc_phase <= 2'd0;
                if (left == 9'd0) begin
                  fstate <= FINISHED;
                  result_commit <= 1'b1;
                end else if (mode == 2'd2 || left < 9'd16) begin
                  block_left <= left[6:0];
                end else begin
                  block_left <= 7'd16;
                end
              end else begin
                fstate <= FINISHED;
                result_fail <= 1'b1;
              end
            end
          endcase
        end
      end

      // A duplicate is decided in the cycle after the sync, before the next
      // chip can arrive.
      if (duplicate) begin
        fstate <= FINISHED;
        result_duplicate <= 1'b1;
      end
    end
  end

  // OUTPUTS
  assign hunting = (fstate == HUNT);
  assign hunt_short = chips < SETTLE_CHIPS;
  assign finished = (fstate == FINISHED);
  assign stage_wr_data = {4{stage_byte}};
  assign stage_wr_bm = 32'h0000_00FF << {stage_lane, 3'b000};
  assign frame_length = index;
  assign frame_mode = mode;
  assign store_word2 = {shift, crc, arrival};
  assign store_word3 = {crc_phase, block_left, index, length_field, mode, chips, fstate};

endmodule
