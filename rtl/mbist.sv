// March C- controller for all six macros, with a first-fail record per macro.
module mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bist_start_request,   // from tck
  output logic            bist_own,
  // ring0
  output logic            ring0_bist_en,
  output logic            ring0_bist_men,
  output logic            ring0_bist_wen,
  output logic            ring0_bist_ren,
  output logic [8:0]      ring0_bist_addr,
  output logic [63:0]     ring0_bist_din,
  output logic [63:0]     ring0_bist_bm,
  input  logic [63:0]     ring0_dout,
  // ring1
  output logic            ring1_bist_en,
  output logic            ring1_bist_men,
  output logic            ring1_bist_wen,
  output logic            ring1_bist_ren,
  output logic [8:0]      ring1_bist_addr,
  output logic [63:0]     ring1_bist_din,
  output logic [63:0]     ring1_bist_bm,
  input  logic [63:0]     ring1_dout,
  // history
  output logic            history_bist_en,
  output logic            history_bist_men,
  output logic            history_bist_wen,
  output logic            history_bist_ren,
  output logic [8:0]      history_bist_addr,
  output logic [63:0]     history_bist_din,
  output logic [63:0]     history_bist_bm,
  input  logic [63:0]     history_dout,
  // context
  output logic            context_bist_en,
  output logic            context_bist_men,
  output logic            context_bist_wen,
  output logic            context_bist_ren,
  output logic [5:0]      context_bist_addr,
  output logic [63:0]     context_bist_din,
  output logic [63:0]     context_bist_bm,
  input  logic [63:0]     context_dout,
  // queue0, written on port A and read on port B
  output logic            queue0_bist_en,
  output logic            queue0_bist_wr_en,
  output logic [8:0]      queue0_bist_wr_addr,
  output logic [31:0]     queue0_bist_wr_data,
  output logic            queue0_bist_rd_en,
  output logic [8:0]      queue0_bist_rd_addr,
  input  logic [31:0]     queue0_dout,
  // queue1
  output logic            queue1_bist_en,
  output logic            queue1_bist_wr_en,
  output logic [8:0]      queue1_bist_wr_addr,
  output logic [31:0]     queue1_bist_wr_data,
  output logic            queue1_bist_rd_en,
  output logic [8:0]      queue1_bist_rd_addr,
  input  logic [31:0]     queue1_dout,
  // result
  output logic            bist_done,
  output logic            bist_running,
  output logic [5:0]      bist_fail,            // ring0, ring1, history, context, queue0, queue1
  output logic [5:0][8:0] bist_fail_addr,
  output logic [15:0]     bist_cycles
);

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN
  } phase_t;

  // START
  logic       request_sync;
  logic       request_prev;
  logic [1:0] armed_count;
  logic       start;

  // SEQUENCE
  phase_t     phase;
  logic [1:0] wait_count;
  logic [2:0] element;       // w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0 down
  logic [8:0] address;
  logic       write_half;
  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       last_address;
  logic       last_op;
  logic       bist_enable;

  // OPERATION REGISTERS
  logic       op_enable;
  logic       op_read;
  logic       op_write;
  logic       op_context;
  logic [8:0] op_addr;
  logic       op_data;
  logic       op_expect;

  // COMPARE PIPELINE
  logic       read_stage1;
  logic       read_stage2;
  logic       context_stage1;
  logic       context_stage2;
  logic       expect_stage1;
  logic       expect_stage2;
  logic [8:0] addr_stage1;
  logic [8:0] addr_stage2;
  logic [8:0] addr_stage3;
  logic [5:0] mismatch;

  // START DETECTION
  // A request already high when rst_n ends is not a start. Neither is a level
  // left by a TAP that was never reset, so starts are taken only from a rising
  // edge seen once the synchronizer has flushed.
  sync_bit u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bist_start_request),
    .q    (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_prev <= 1'b0;
      armed_count  <= 2'd0;
    end else begin
      request_prev <= request_sync;
      if (armed_count != 2'd3) begin
        armed_count <= armed_count + 2'd1;
      end
    end
  end

  assign start = (armed_count == 2'd3) & request_sync & ~request_prev & ~bist_running;

  // ELEMENT DECODE
  assign element_reads  = (element != 3'd0);
  assign element_writes = (element != 3'd5);
  assign element_down   = (element >= 3'd3);
  assign last_address   = element_down ? (address == 9'd0) : (address == 9'd511);
  assign last_op        = (element == 3'd5) & last_address;

  // SEQUENCER
  // bist_own forces the functional enables off a cycle before A_BIST_EN rises,
  // and the first march operation follows a cycle after it, so both enables
  // are low for a cycle on each side of the change. On exit A_BIST_EN falls
  // with done, once the last read has been compared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_own     <= 1'b0;
      bist_running <= 1'b0;
      bist_done    <= 1'b0;
      bist_enable  <= 1'b0;
      phase        <= IDLE;
      wait_count   <= 2'd0;
      element      <= 3'd0;
      address      <= 9'd0;
      write_half   <= 1'b1;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            bist_own     <= 1'b1;
            bist_running <= 1'b1;
            bist_done    <= 1'b0;
            phase        <= ENTER;
            element      <= 3'd0;
            address      <= 9'd0;
            write_half   <= 1'b1;
          end
        end
        ENTER: begin
          bist_enable <= 1'b1;
          phase       <= MARCH;
        end
        MARCH: begin
          if (last_op) begin
            phase      <= DRAIN;
            wait_count <= 2'd0;
          end else if (element_writes & ~write_half & element_reads) begin
            write_half <= 1'b1;
          end else if (last_address) begin
            element    <= element + 3'd1;
            address    <= (element >= 3'd2) ? 9'd511 : 9'd0;
            write_half <= 1'b0;
          end else begin
            address    <= element_down ? address - 9'd1 : address + 9'd1;
            write_half <= ~element_reads;
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            bist_enable  <= 1'b0;
            bist_running <= 1'b0;
            bist_done    <= 1'b1;
            phase        <= IDLE;
          end
        end
      endcase
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_enable  <= 1'b0;
      op_read    <= 1'b0;
      op_write   <= 1'b0;
      op_context <= 1'b0;
      op_addr    <= 9'd0;
      op_data    <= 1'b0;
      op_expect  <= 1'b0;
    end else begin
      op_enable  <= (phase == MARCH);
      op_read    <= (phase == MARCH) & ~write_half;
      op_write   <= (phase == MARCH) & write_half;
      op_context <= (phase == MARCH) & (address[8:6] == 3'd0);
      op_addr    <= address;
      op_data    <= element[0];
      op_expect  <= ~element[0];
    end
  end

  // MACRO PORTS
  assign ring0_bist_en   = bist_enable;
  assign ring0_bist_men  = op_enable;
  assign ring0_bist_wen  = op_write;
  assign ring0_bist_ren  = op_read;
  assign ring0_bist_addr = op_addr;
  assign ring0_bist_din  = {64{op_data}};
  assign ring0_bist_bm   = {64{1'b1}};

  assign ring1_bist_en   = bist_enable;
  assign ring1_bist_men  = op_enable;
  assign ring1_bist_wen  = op_write;
  assign ring1_bist_ren  = op_read;
  assign ring1_bist_addr = op_addr;
  assign ring1_bist_din  = {64{op_data}};
  assign ring1_bist_bm   = {64{1'b1}};

  assign history_bist_en   = bist_enable;
  assign history_bist_men  = op_enable;
  assign history_bist_wen  = op_write;
  assign history_bist_ren  = op_read;
  assign history_bist_addr = op_addr;
  assign history_bist_din  = {64{op_data}};
  assign history_bist_bm   = {64{1'b1}};

  // The 64-word macro takes part only while the address is below 64.
  assign context_bist_en   = bist_enable;
  assign context_bist_men  = op_context;
  assign context_bist_wen  = op_write;
  assign context_bist_ren  = op_read;
  assign context_bist_addr = op_addr[5:0];
  assign context_bist_din  = {64{op_data}};
  assign context_bist_bm   = {64{1'b1}};

  assign queue0_bist_en      = bist_enable;
  assign queue0_bist_wr_en   = op_write;
  assign queue0_bist_wr_addr = op_addr;
  assign queue0_bist_wr_data = {32{op_data}};
  assign queue0_bist_rd_en   = op_read;
  assign queue0_bist_rd_addr = op_addr;

  assign queue1_bist_en      = bist_enable;
  assign queue1_bist_wr_en   = op_write;
  assign queue1_bist_wr_addr = op_addr;
  assign queue1_bist_wr_data = {32{op_data}};
  assign queue1_bist_rd_en   = op_read;
  assign queue1_bist_rd_addr = op_addr;

  // COMPARE
  // A read presented in cycle c is in the capture registers in cycle c + 2.
  // With solid data a word is good when it is all zeros or all ones, so one
  // AND and one OR tree per macro do the compare. The mismatch is registered
  // there and the first fail is recorded a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1    <= 1'b0;
      read_stage2    <= 1'b0;
      context_stage1 <= 1'b0;
      context_stage2 <= 1'b0;
      expect_stage1  <= 1'b0;
      expect_stage2  <= 1'b0;
      addr_stage1    <= 9'd0;
      addr_stage2    <= 9'd0;
      addr_stage3    <= 9'd0;
      mismatch       <= 6'd0;
    end else begin
      read_stage1    <= op_read;
      read_stage2    <= read_stage1;
      context_stage1 <= op_context & op_read;
      context_stage2 <= context_stage1;
      expect_stage1  <= op_expect;
      expect_stage2  <= expect_stage1;
      addr_stage1    <= op_addr;
      addr_stage2    <= addr_stage1;
      addr_stage3    <= addr_stage2;
      mismatch[0]    <= read_stage2 & (expect_stage2 ? ~&ring0_dout : |ring0_dout);
      mismatch[1]    <= read_stage2 & (expect_stage2 ? ~&ring1_dout : |ring1_dout);
      mismatch[2]    <= read_stage2 & (expect_stage2 ? ~&history_dout : |history_dout);
      mismatch[3]    <= context_stage2 & (expect_stage2 ? ~&context_dout : |context_dout);
      mismatch[4]    <= read_stage2 & (expect_stage2 ? ~&queue0_dout : |queue0_dout);
      mismatch[5]    <= read_stage2 & (expect_stage2 ? ~&queue1_dout : |queue1_dout);
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail      <= 6'd0;
      bist_fail_addr <= '0;
      bist_cycles    <= 16'd0;
    end else if (start) begin
      bist_fail      <= 6'd0;
      bist_fail_addr <= '0;
      bist_cycles    <= 16'd0;
    end else begin
      for (int index = 0; index < 6; index++) begin
        if (mismatch[index] & ~bist_fail[index]) begin
          bist_fail[index]      <= 1'b1;
          bist_fail_addr[index] <= addr_stage3;
        end
      end
      if (bist_running & (bist_cycles != 16'hFFFF)) begin
        bist_cycles <= bist_cycles + 16'd1;
      end
    end
  end

endmodule
