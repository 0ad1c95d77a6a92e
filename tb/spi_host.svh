// SPI HOST
localparam real SPI_HALF_NS = 25.0;            // 20 MHz
localparam real SPI_GAP_NS = 50.0;
localparam real SPI_AFTER_RESET_NS = 100.0;

localparam logic [6:0] ADDR_ID = 7'h00;
localparam logic [6:0] ADDR_VERSION = 7'h01;
localparam logic [6:0] ADDR_CONTROL = 7'h02;
localparam logic [6:0] ADDR_THRESHOLD = 7'h03;
localparam logic [6:0] ADDR_STATUS = 7'h04;
localparam logic [6:0] ADDR_BUSY = 7'h05;
localparam logic [6:0] ADDR_FIFO_WORDS_LO = 7'h06;
localparam logic [6:0] ADDR_FIFO_WORDS_HI = 7'h07;
localparam logic [6:0] ADDR_FRAMES = 7'h08;
localparam logic [6:0] ADDR_LOST = 7'h09;
localparam logic [6:0] ADDR_CRC_ERRORS = 7'h0A;
localparam logic [6:0] ADDR_OVERRUNS = 7'h0B;
localparam logic [6:0] ADDR_NO_SYNC = 7'h0C;
localparam logic [6:0] ADDR_FIFO_DATA = 7'h10;
localparam logic [6:0] ADDR_TICK0 = 7'h14;
localparam logic [6:0] ADDR_TICK1 = 7'h15;
localparam logic [6:0] ADDR_SWEEP_LO = 7'h18;
localparam logic [6:0] ADDR_SWEEP_HI = 7'h19;

localparam logic [7:0] CONTROL_RX_EN = 8'h01;
localparam logic [7:0] CONTROL_IRQ_FIFO = 8'h02;
localparam logic [7:0] CONTROL_IRQ_LOSS = 8'h04;
localparam logic [7:0] CONTROL_PAUSE = 8'h08;
localparam logic [7:0] CONTROL_DEFAULT = 8'h07;
localparam logic [7:0] THRESHOLD_DEFAULT = 8'h20;
localparam logic [7:0] CHIP_VERSION = 8'h06;

localparam logic [7:0] STATUS_NOT_EMPTY = 8'h01;
localparam logic [7:0] STATUS_LOSS = 8'h02;
localparam logic [7:0] STATUS_BIST = 8'h04;
localparam logic [7:0] STATUS_FILLING = 8'h08;

localparam int SPI_BUFFER = 4096;

logic [7:0] spi_data [SPI_BUFFER];
realtime spi_free_at = 0.0;

// One driver process runs every transfer, so the tasks below stay small where they are inlined.
localparam int SPI_SELECT = 0;
localparam int SPI_SHIFT = 1;
localparam int SPI_RELEASE = 2;
localparam int SPI_READ = 3;
localparam int SPI_WRITE = 4;

int spi_operation = SPI_SELECT;
logic [7:0] spi_out = 8'h00;
logic [7:0] spi_in = 8'h00;
int spi_bits = 8;
logic [6:0] spi_address = 7'h00;
int spi_count = 0;
int spi_requests = 0;
int spi_completions = 0;
event spi_request;
event spi_complete;

task automatic spi_drive_select();
  if ($realtime < spi_free_at)
    #(spi_free_at - $realtime);
  if (spi_miso !== 1'b0)
    fail("spi_miso not 0 while spi_cs_n is high");
  spi_cs_n = 1'b0;
endtask

// MISO is launched on a rising edge and taken by the host on the next one.
task automatic spi_drive_byte(input logic [7:0] out, input int bits);
  logic value;
  spi_in = 8'h00;
  for (int k = 7; k >= 8 - bits; k--) begin
    spi_mosi = out[k];
    #(SPI_HALF_NS);
    value = spi_miso;
    spi_sclk = 1'b1;
    #(SPI_HALF_NS);
    spi_sclk = 1'b0;
    spi_in[k] = value;
  end
endtask

task automatic spi_drive_release();
  #(SPI_HALF_NS);
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  if (spi_free_at < $realtime + SPI_GAP_NS)
    spi_free_at = $realtime + SPI_GAP_NS;
endtask

// Command byte, and for a read the dummy byte, with spi_miso 0 through both
task automatic spi_drive_head(input logic write);
  spi_drive_byte({write, spi_address}, 8);
  if (spi_in !== 8'h00)
    fail($sformatf("spi_miso 0x%02h during the command byte for 0x%02h", spi_in, spi_address));
  if (!write) begin
    spi_drive_byte(spi_out, 8);
    if (spi_in !== 8'h00)
      fail($sformatf("spi_miso 0x%02h during the dummy byte for 0x%02h", spi_in, spi_address));
  end
endtask

initial begin : spi_driver
  forever begin
    while (spi_completions == spi_requests)
      @(spi_request);
    case (spi_operation)
      SPI_SELECT:
        spi_drive_select();
      SPI_SHIFT:
        spi_drive_byte(spi_out, spi_bits);
      SPI_RELEASE:
        spi_drive_release();
      SPI_READ: begin
        spi_drive_select();
        spi_drive_head(1'b0);
        for (int k = 0; k < spi_count; k++) begin
          spi_drive_byte(8'h00, 8);
          spi_data[k] = spi_in;
        end
        spi_drive_release();
      end
      default: begin
        spi_drive_select();
        spi_drive_head(1'b1);
        for (int k = 0; k < spi_count; k++) begin
          spi_drive_byte(spi_data[k], 8);
          if (spi_in !== 8'h00)
            fail($sformatf("spi_miso 0x%02h during data byte %0d of a write to 0x%02h", spi_in, k, spi_address));
          if (7'(spi_address + k) == ADDR_THRESHOLD && spi_data[k] < threshold_lowest)
            threshold_lowest = spi_data[k];
        end
        spi_drive_release();
      end
    endcase
    spi_completions++;
    ->spi_complete;
  end
end

task automatic spi_call(input int operation, input logic [7:0] out, input int bits);
  spi_operation = operation;
  spi_out = out;
  spi_bits = bits;
  spi_requests++;
  ->spi_request;
  while (spi_completions != spi_requests)
    @(spi_complete);
endtask

task automatic spi_begin();
  spi_call(SPI_SELECT, 8'h00, 0);
endtask

task automatic spi_byte(input logic [7:0] out, output logic [7:0] in, input int bits = 8);
  spi_call(SPI_SHIFT, out, bits);
  in = spi_in;
endtask

task automatic spi_end();
  spi_call(SPI_RELEASE, 8'h00, 0);
endtask

task automatic spi_command(input logic write, input logic [6:0] address);
  spi_address = address;
  spi_call(SPI_SHIFT, {write, address}, 8);
  if (spi_in !== 8'h00)
    fail($sformatf("spi_miso 0x%02h during the command byte for 0x%02h", spi_in, address));
endtask

task automatic spi_read(input logic [6:0] address, input int count, input logic [7:0] dummy = 8'h00);
  spi_address = address;
  spi_count = count;
  spi_call(SPI_READ, dummy, 8);
endtask

task automatic spi_write(input logic [6:0] address, input int count);
  spi_address = address;
  spi_count = count;
  spi_call(SPI_WRITE, 8'h00, 8);
endtask

task automatic read_register(input logic [6:0] address, output logic [7:0] value);
  spi_read(address, 1);
  value = spi_data[0];
endtask

task automatic write_register(input logic [6:0] address, input logic [7:0] value);
  spi_data[0] = value;
  spi_write(address, 1);
endtask

task automatic expect_register(input logic [6:0] address, input logic [7:0] value, input string what);
  logic [7:0] seen;
  read_register(address, seen);
  if (seen !== value)
    fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h", what, address, seen, value));
endtask

// COUNTERS
logic [7:0] count_frames;
logic [7:0] count_lost;
logic [7:0] count_crc;
logic [7:0] count_overruns;
logic [7:0] count_no_sync;

task automatic read_counters();
  spi_read(ADDR_FRAMES, 5);
  count_frames = spi_data[0];
  count_lost = spi_data[1];
  count_crc = spi_data[2];
  count_overruns = spi_data[3];
  count_no_sync = spi_data[4];
  $display("counters: FRAMES %0d LOST %0d CRC_ERRORS %0d OVERRUNS %0d NO_SYNC %0d",
           count_frames, count_lost, count_crc, count_overruns, count_no_sync);
endtask

// Clears every RC counter and restarts the bench's own claim count with them.
task automatic clear_counters();
  for (int k = 0; k < 5; k++)
    spi_data[k] = 8'($urandom_range(255));
  spi_write(ADDR_FRAMES, 5);
  claims_at_clear = claims;
  read_counters();
  if ({count_frames, count_lost, count_crc, count_overruns, count_no_sync} != 40'd0)
    fail("RC counters not cleared by a write");
endtask

task automatic expect_counters(input int frames, input int lost, input int crc, input int overruns,
                               input int no_sync, input string what);
  read_counters();
  if (frames >= 0 && count_frames != frames)
    fail($sformatf("%s: FRAMES %0d, expected %0d", what, count_frames, frames));
  if (lost >= 0 && count_lost != lost)
    fail($sformatf("%s: LOST %0d, expected %0d", what, count_lost, lost));
  if (crc >= 0 && count_crc != crc)
    fail($sformatf("%s: CRC_ERRORS %0d, expected %0d", what, count_crc, crc));
  if (overruns >= 0 && count_overruns != overruns)
    fail($sformatf("%s: OVERRUNS %0d, expected %0d", what, count_overruns, overruns));
  if (no_sync >= 0 && count_no_sync != no_sync)
    fail($sformatf("%s: NO_SYNC %0d, expected %0d", what, count_no_sync, no_sync));
endtask

// QUEUE SERVICE
int queue_words;
logic [7:0] last_status;
logic [7:0] last_busy;

// The host agent runs the queue service and the record parser in one process, so their
// code exists once however many places ask for them.
localparam int AGENT_SERVICE = 0;
localparam int AGENT_PARSE = 1;

logic [7:0] parse_buffer [SPI_BUFFER];
int agent_operation = AGENT_SERVICE;
bit agent_drain = 1'b1;
int agent_count = 0;
int agent_requests = 0;
int agent_completions = 0;
event agent_request;
event agent_complete;

// One poll: STATUS, BUSY and FIFO_WORDS in one burst, then the whole queue in one burst.
task automatic service_body(input bit drain);
  int bytes;
  status_window_start();
  spi_read(ADDR_STATUS, 4);
  status_window_check(spi_data[1]);
  last_status = spi_data[0];
  last_busy = spi_data[1];
  queue_words = {spi_data[3][1:0], spi_data[2]};
  if (spi_data[3][7:2] != 6'd0 || queue_words > 512)
    fail($sformatf("FIFO_WORDS reads %0d (HI 0x%02h)", queue_words, spi_data[3]));
  if (last_status[0] && queue_words == 0)
    fail("STATUS shows a non-empty queue but FIFO_WORDS is 0");
  if (last_status[7:4] != 4'd0)
    fail($sformatf("STATUS reads 0x%02h, bits 7:4 set", last_status));
  if (crc_watch && last_status[1])
    fail($sformatf("%s: STATUS reads 0x%02h, LOSS set where LOST and OVERRUNS stay 0", crc_watch_what,
                   last_status));
  if (drain && queue_words > 0) begin
    bytes = 4 * queue_words;
    spi_read(ADDR_FIFO_DATA, bytes);
    for (int k = 0; k < bytes; k++)
      parse_byte(spi_data[k]);
  end
endtask

initial begin : host_agent
  forever begin
    while (agent_completions == agent_requests)
      @(agent_request);
    if (agent_operation == AGENT_SERVICE)
      service_body(agent_drain);
    else
      for (int k = 0; k < agent_count; k++)
        parse_byte(parse_buffer[k]);
    agent_completions++;
    ->agent_complete;
  end
end

task automatic agent_call(input int operation, input bit drain, input int count);
  agent_operation = operation;
  agent_drain = drain;
  agent_count = count;
  agent_requests++;
  ->agent_request;
  while (agent_completions != agent_requests)
    @(agent_complete);
endtask

task automatic service_queue(input bit drain = 1);
  agent_call(AGENT_SERVICE, drain, 0);
endtask

// Parses the first count bytes of parse_buffer
task automatic parse_bytes(input int count);
  agent_call(AGENT_PARSE, 1'b1, count);
endtask

task automatic parse_read_bytes(input int count);
  for (int k = 0; k < count; k++)
    parse_buffer[k] = spi_data[k];
  parse_bytes(count);
endtask

task automatic read_tick(output longint value);
  spi_read(ADDR_TICK0, 4);
  value = {spi_data[3], spi_data[2], spi_data[1], spi_data[0]};
endtask

task automatic read_sweep(output int value);
  spi_read(ADDR_SWEEP_LO, 2);
  value = {spi_data[1][1:0], spi_data[0]};
  if (spi_data[1][7:2] != 6'd0)
    fail($sformatf("SWEEP_HI reads 0x%02h", spi_data[1]));
endtask

// The tick counter holds the number of the newest ring word, so after the source stops it
// reads samples / 4 - 1.
task automatic expect_tick_count(input string what);
  longint value;
  longint newest;
  bit noise;
  noise = idle_noise;
  finish_case();
  stop_samples();
  #(2000.0);
  read_tick(value);
  newest = samples_sent / 4 - 1;
  if (value != newest)
    fail($sformatf("%s: TICK reads %0d after %0d samples, expected %0d", what, value, samples_sent, newest));
  if (noise)
    noise_on();
endtask

task automatic expect_sweep_in_tick(input string what, output int value);
  read_sweep(value);
  $display("%s: longest sweep %0d cycles", what, value);
  if (value == 0 || value >= 572)
    fail($sformatf("%s: SWEEP %0d cycles, must be above 0 and under 572", what, value));
endtask
