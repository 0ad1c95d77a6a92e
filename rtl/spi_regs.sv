// Host register file on clk, fed byte by byte from the SPI shift domain.
module spi_regs (
  input  logic        clk,
  input  logic        rst_n,
  // byte handshake with spi_shift
  input  logic [7:0]  rx_byte,
  input  logic        rx_first,
  input  logic        rx_toggle,
  output logic [7:0]  tx_byte,
  output logic        tx_toggle,
  // register contents
  output logic        irq,
  output logic [7:0]  threshold,
  output logic        rx_enable,
  output logic        pause,
  input  logic        lost_pulse,
  input  logic        crc_error_pulse,
  input  logic        overrun_pulse,
  input  logic        nosync_pulse,
  input  logic        frame_pulse,
  input  logic [7:0]  ctx_valid,
  input  logic        bist_own,
  input  logic [7:0]  ticks_written,
  input  logic [31:0] tick_count,
  input  logic [9:0]  sweep_max,
  // frame queue
  input  logic [9:0]  fifo_words,
  output logic        fifo_rd_en,
  output logic        fifo_rd_next,
  input  logic [31:0] fifo_rd_data,
  output logic        fifo_pop
);

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_VERSION       = 7'h01;
  localparam logic [6:0] ADDR_CONTROL       = 7'h02;
  localparam logic [6:0] ADDR_THRESHOLD     = 7'h03;
  localparam logic [6:0] ADDR_STATUS        = 7'h04;
  localparam logic [6:0] ADDR_BUSY          = 7'h05;
  localparam logic [6:0] ADDR_FIFO_WORDS_LO = 7'h06;
  localparam logic [6:0] ADDR_FIFO_WORDS_HI = 7'h07;
  localparam logic [6:0] ADDR_FRAMES        = 7'h08;
  localparam logic [6:0] ADDR_LOST          = 7'h09;
  localparam logic [6:0] ADDR_CRC_ERRORS    = 7'h0A;
  localparam logic [6:0] ADDR_OVERRUNS      = 7'h0B;
  localparam logic [6:0] ADDR_NO_SYNC       = 7'h0C;
  localparam logic [6:0] ADDR_FIFO_DATA     = 7'h10;
  localparam logic [6:0] ADDR_TICK0         = 7'h14;
  localparam logic [6:0] ADDR_TICK1         = 7'h15;
  localparam logic [6:0] ADDR_TICK2         = 7'h16;
  localparam logic [6:0] ADDR_TICK3         = 7'h17;
  localparam logic [6:0] ADDR_SWEEP_LO      = 7'h18;
  localparam logic [6:0] ADDR_SWEEP_HI      = 7'h19;

  localparam logic [7:0] CHIP_ID      = 8'h57;
  localparam logic [7:0] CHIP_VERSION = 8'h06;

  // BYTE SEQUENCE
  logic        rx_sync;
  logic        rx_seen;
  logic [2:0]  step;            // 0 idle, 1 to 6 handling one byte
  logic [7:0]  byte_data;
  logic        byte_first;
  logic [6:0]  address;
  logic [6:0]  address_next;
  logic        write_transfer;
  logic        write_strobe;

  // QUEUE BYTES IN FLIGHT
  logic        tag_out;         // the byte now on MISO came from the queue
  logic        tag_hold;        // tx_byte came from the queue
  logic [1:0]  head_byte;       // bytes of the head word already removed
  logic [11:0] bytes_available;
  logic [2:0]  fetch_position;
  logic        fetch_fifo;
  logic [1:0]  fetch_lane;
  logic [7:0]  fifo_byte;

  // REGISTERS
  logic [3:0]  control;
  logic [4:0]  event_pulse;     // frames, lost, crc errors, overruns, no sync
  logic [7:0]  event_count [5];
  logic [7:0]  frames_count;
  logic [7:0]  lost_count;
  logic [7:0]  crc_error_count;
  logic [7:0]  overrun_count;
  logic [7:0]  nosync_count;
  logic [1:0]  fifo_words_high;
  logic [23:0] tick_high;
  logic [1:0]  sweep_high;
  logic        loss;
  logic        filling;
  logic [7:0]  read_data;

  // BYTE HANDSHAKE
  sync_bit u_rx_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rx_toggle),
    .q    (rx_sync)
  );

  assign address_next    = (address == ADDR_FIFO_DATA) ? address : address + 7'd1;
  // Behind the march no write takes effect and no queue byte is fetched, so
  // FIFO_DATA reads 0 and removes nothing.
  assign write_strobe    = (step == 3'd1) & ~byte_first & write_transfer & ~bist_own;
  assign bytes_available = {fifo_words, 2'b00} - 12'(head_byte);
  assign fetch_position  = 3'(head_byte) + 3'(tag_out);

  // Step 1 decodes the byte and removes a queue byte that has been sent in
  // full, step 3 issues the queue read once the pop has settled, and step 6
  // takes the read data from the capture register and hands the byte over.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_seen        <= 1'b0;
      step           <= 3'd0;
      byte_data      <= 8'd0;
      byte_first     <= 1'b0;
      address        <= 7'd0;
      write_transfer <= 1'b0;
      tag_out        <= 1'b0;
      tag_hold       <= 1'b0;
      head_byte      <= 2'd0;
      fetch_fifo     <= 1'b0;
      fetch_lane     <= 2'd0;
      fifo_pop       <= 1'b0;
      fifo_rd_en     <= 1'b0;
      fifo_rd_next   <= 1'b0;
      tx_byte        <= 8'd0;
      tx_toggle      <= 1'b0;
    end else begin
      fifo_pop   <= 1'b0;
      fifo_rd_en <= 1'b0;
      case (step)
        3'd0: begin
          if (rx_sync != rx_seen) begin
            rx_seen    <= rx_sync;
            byte_data  <= rx_byte;
            byte_first <= rx_first;
            step       <= 3'd1;
          end
        end
        3'd1: begin
          if (byte_first) begin
            address        <= byte_data[6:0];
            write_transfer <= byte_data[7];
            tag_out        <= 1'b0;
            tag_hold       <= 1'b0;
            step           <= byte_data[7] ? 3'd0 : 3'd2;
          end else if (write_transfer) begin
            address <= address_next;
            step    <= 3'd0;
          end else begin
            if (tag_out) begin
              head_byte <= head_byte + 2'd1;
              fifo_pop  <= (head_byte == 2'd3);
            end
            tag_out <= tag_hold;
            step    <= 3'd2;
          end
        end
        3'd2: begin
          step <= 3'd3;
        end
        3'd3: begin
          fetch_fifo <= 1'b0;
          if ((address == ADDR_FIFO_DATA) & (bytes_available > 12'(tag_out)) & ~bist_own) begin
            fetch_fifo   <= 1'b1;
            fetch_lane   <= fetch_position[1:0];
            fifo_rd_en   <= 1'b1;
            fifo_rd_next <= fetch_position[2];
          end
          step <= 3'd4;
        end
        3'd4: begin
          step <= 3'd5;
        end
        3'd5: begin
          step <= 3'd6;
        end
        default: begin
          tx_byte   <= fetch_fifo ? fifo_byte : read_data;
          tx_toggle <= ~tx_toggle;
          tag_hold  <= fetch_fifo;
          address   <= address_next;
          step      <= 3'd0;
        end
      endcase
    end
  end

  always_comb begin
    case (fetch_lane)
      2'd0:    fifo_byte = fifo_rd_data[7:0];
      2'd1:    fifo_byte = fifo_rd_data[15:8];
      2'd2:    fifo_byte = fifo_rd_data[23:16];
      default: fifo_byte = fifo_rd_data[31:24];
    endcase
  end

  // CONTROL AND THRESHOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control   <= 4'b0111;
      threshold <= 8'h20;
    end else if (write_strobe) begin
      if (address == ADDR_CONTROL) begin
        control <= byte_data[3:0];
      end
      if (address == ADDR_THRESHOLD) begin
        threshold <= byte_data;
      end
    end
  end

  assign rx_enable = control[0];
  assign pause     = control[3];

  // EVENT COUNTERS
  // A clear and an event in one cycle leave the counter at 1.
  assign event_pulse = {nosync_pulse, overrun_pulse, crc_error_pulse, lost_pulse, frame_pulse};

  for (genvar index = 0; index < 5; index++) begin : g_counter
    logic       clear;
    logic [7:0] base;

    assign clear = write_strobe & (address == ADDR_FRAMES + 7'(index));
    assign base  = clear ? 8'd0 : event_count[index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        event_count[index] <= 8'd0;
      end else if (event_pulse[index] & (base != 8'hFF)) begin
        event_count[index] <= base + 8'd1;
      end else begin
        event_count[index] <= base;
      end
    end
  end

  assign frames_count    = event_count[0];
  assign lost_count      = event_count[1];
  assign crc_error_count = event_count[2];
  assign overrun_count   = event_count[3];
  assign nosync_count    = event_count[4];

  // SNAPSHOTS
  // The snapshot is taken when the low byte is fetched for sending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_words_high <= 2'd0;
      tick_high       <= 24'd0;
      sweep_high      <= 2'd0;
    end else if (step == 3'd6) begin
      if (address == ADDR_FIFO_WORDS_LO) begin
        fifo_words_high <= fifo_words[9:8];
      end
      if (address == ADDR_TICK0) begin
        tick_high <= tick_count[31:8];
      end
      if (address == ADDR_SWEEP_LO) begin
        sweep_high <= sweep_max[9:8];
      end
    end
  end

  // READ MUX
  // CRC errors count false detections too, so they stay out of LOSS and irq
  assign loss    = (lost_count != 8'd0) | (overrun_count != 8'd0);
  assign filling = (ticks_written < 8'd64);

  always_comb begin
    case (address)
      ADDR_ID:            read_data = CHIP_ID;
      ADDR_VERSION:       read_data = CHIP_VERSION;
      ADDR_CONTROL:       read_data = {4'd0, control};
      ADDR_THRESHOLD:     read_data = threshold;
      ADDR_STATUS:        read_data = {4'd0, filling, bist_own, loss, fifo_words != 10'd0};
      ADDR_BUSY:          read_data = ctx_valid;
      ADDR_FIFO_WORDS_LO: read_data = fifo_words[7:0];
      ADDR_FIFO_WORDS_HI: read_data = {6'd0, fifo_words_high};
      ADDR_FRAMES:        read_data = frames_count;
      ADDR_LOST:          read_data = lost_count;
      ADDR_CRC_ERRORS:    read_data = crc_error_count;
      ADDR_OVERRUNS:      read_data = overrun_count;
      ADDR_NO_SYNC:       read_data = nosync_count;
      ADDR_TICK0:         read_data = tick_count[7:0];
      ADDR_TICK1:         read_data = tick_high[7:0];
      ADDR_TICK2:         read_data = tick_high[15:8];
      ADDR_TICK3:         read_data = tick_high[23:16];
      ADDR_SWEEP_LO:      read_data = sweep_max[7:0];
      ADDR_SWEEP_HI:      read_data = {6'd0, sweep_high};
      default:            read_data = 8'd0;
    endcase
  end

  // INTERRUPT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= ((fifo_words != 10'd0) & control[1]) | (loss & control[2]);
    end
  end

endmodule
