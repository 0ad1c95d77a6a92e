// SHARED STEPS
task automatic collect_case(input real poll_us = 100.0, input real drain_us = 2000.0, input bit drain = 1);
  realtime deadline;
  while (play_count > 0) begin
    wait_us(poll_us);
    service_queue(drain);
  end
  deadline = $realtime + drain_us * 1000.0;
  do begin
    wait_us(20.0);
    service_queue(drain);
  end while ((frames_missing() > 0 || queue_words != 0) && drain && $realtime < deadline
             || !drain && last_busy != 8'h00 && $realtime < deadline);
endtask

task automatic receive_case(input string name, input real poll_us = 100.0, input real drain_us = 2000.0);
  noise_on();
  start_case(name);
  collect_case(poll_us, drain_us);
endtask

task automatic expect_loss_irq(input string what);
  read_counters();
  expect_irq(count_lost != 0 || count_overruns != 0, what);
endtask

// CRC ERRORS WITHOUT LOSS
// With IRQ_FIFO clear irq follows LOSS alone. From the CONTROL write to the closing check every
// change of irq and every STATUS that the host agent polls is watched.
task automatic watch_crc_errors(input string what);
  write_register(ADDR_CONTROL, CONTROL_RX_EN | CONTROL_IRQ_LOSS);
  crc_watch_what = what;
  crc_watch = 1'b1;
endtask

task automatic expect_crc_without_loss(input int least, input string what);
  logic [7:0] value;
  read_counters();
  if (count_crc < least || count_lost != 0 || count_overruns != 0)
    fail($sformatf("%s: CRC_ERRORS %0d LOST %0d OVERRUNS %0d, expected at least %0d, 0 and 0", what, count_crc,
                   count_lost, count_overruns, least));
  read_register(ADDR_STATUS, value);
  if (value[1] !== 1'b0)
    fail($sformatf("%s: STATUS 0x%02h with CRC_ERRORS %0d alone, LOSS set", what, value, count_crc));
  expect_irq(1'b0, $sformatf("%s: CRC_ERRORS %0d alone, IRQ_LOSS set", what, count_crc));
  crc_watch = 1'b0;
  write_register(ADDR_CONTROL, CONTROL_DEFAULT);
endtask

// LOSS from LOST or OVERRUNS with the queue empty. control has IRQ_LOSS set and IRQ_FIFO clear.
task automatic expect_loss_set(input logic [7:0] control, input string what);
  logic [7:0] value;
  read_register(ADDR_STATUS, value);
  if (value !== STATUS_LOSS)
    fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h", what, value, STATUS_LOSS));
  expect_irq(1'b1, {what, ", IRQ_LOSS set"});
  write_register(ADDR_CONTROL, control & ~CONTROL_IRQ_LOSS);
  expect_irq(1'b0, {what, ", IRQ_LOSS clear"});
  write_register(ADDR_CONTROL, control);
  expect_irq(1'b1, {what, ", IRQ_LOSS set again"});
endtask

// No context may be claimed before the case's first burst is on air.
task automatic expect_no_claim_before(input int sample, input string what);
  int earlier;
  earlier = claims;
  wait_case_sample(sample);
  if (claims != earlier)
    fail($sformatf("%s: %0d claims before sample %0d, where only noise was sent", what, claims - earlier, sample));
endtask

task automatic wait_status_bit(input logic [7:0] mask, input logic [7:0] value, input real limit_us,
                               input string what);
  realtime deadline;
  logic [7:0] seen;
  deadline = $realtime + limit_us * 1000.0;
  do begin
    wait_us(10.0);
    read_register(ADDR_STATUS, seen);
  end while ((seen & mask) != value && $realtime < deadline);
  if ((seen & mask) != value)
    fail($sformatf("%s: STATUS 0x%02h after %0.0f us", what, seen, limit_us));
endtask

// BUSY and LOST at the end of a tick of the running case; lost -1 asks for at least one.
task automatic expect_busy_at(input int tick, input logic [7:0] busy, input int lost, input string what);
  wait_case_sample(4 * (tick + 2));
  status_window_start();
  spi_read(ADDR_BUSY, 1);
  status_window_check(spi_data[0]);
  if (spi_data[0] !== busy)
    fail($sformatf("%s: BUSY 0x%02h after tick %0d, expected 0x%02h", what, spi_data[0], tick, busy));
  read_counters();
  if (lost < 0 ? count_lost == 0 : count_lost != lost)
    fail($sformatf("%s: LOST %0d after tick %0d, expected %s", what, count_lost, tick,
                   lost < 0 ? "above 0" : $sformatf("%0d", lost)));
endtask

// WORKLOAD
// Seven cut frames and a whole one hold all eight contexts while the whole frame is on air. The
// window lies 10 ticks inside the stretch in which the reference model has every context busy.
localparam int FULL_LOAD_FIRST_TICK = 1121;
localparam int FULL_LOAD_LAST_TICK = 1383;

bit load_window = 1'b0;
int load_busy_least = 8;

always @(status)
  if (load_window && $countones(status) < load_busy_least)
    load_busy_least = $countones(status);

task automatic run_full_load();
  realtime from_ns;
  realtime to_ns;
  noise_on();
  start_case("full_load");
  watch_crc_errors("full load");
  wait_case_sample(4 * (FULL_LOAD_FIRST_TICK + 2));
  from_ns = $realtime;
  load_busy_least = $countones(status);
  load_window = 1'b1;
  wait_case_sample(4 * (FULL_LOAD_LAST_TICK + 2));
  load_window = 1'b0;
  to_ns = $realtime;
  $display("FIGURE full_load_from_ns %0d", longint'(from_ns));
  $display("FIGURE full_load_to_ns %0d", longint'(to_ns));
  $display("FIGURE full_load_busy_least %0d", load_busy_least);
  if (load_busy_least != 8)
    fail($sformatf("full load: %0d contexts busy at the least from tick %0d to %0d, all 8 expected",
                   load_busy_least, FULL_LOAD_FIRST_TICK, FULL_LOAD_LAST_TICK));

  // Every cut frame's context must reach the end of its block
  collect_case();
  expect_quiet_end("full load");
  expect_counters(1, 0, -1, 0, -1, "full load");
  if (count_crc < 7)
    fail($sformatf("full load: CRC_ERRORS %0d, the blocks of the seven cut frames must all fail", count_crc));
  expect_crc_without_loss(7, "full load");
endtask

task automatic run_workload();
  int sweep;
  int lost;
  int first;
  start_run(27000.0);
  exact_header = 1'b1;
  run_full_load();

  // Chained frames. Each case starts at the first sample after rst_n, as the model counts the
  // channelizer phase from there.
  reset_chip();
  busy_peak = 0;
  first = expected_count;
  receive_case("workload");
  lost = frames_missing(first);
  $display("FIGURE frames_lost %0d", lost);
  read_sweep(sweep);
  $display("FIGURE sweep_cycles %0d", sweep);
  if (sweep == 0 || sweep >= 572)
    fail($sformatf("longest sweep %0d cycles, must be above 0 and under 572", sweep));
  $display("workload: at most %0d contexts busy at once", busy_peak);
  expect_quiet_end("workload");
  expect_counters(expected_count - first, 0, -1, 0, -1, "workload");
  expect_loss_irq("workload");
  expect_tick_count("workload");
endtask

// T MODE, TWO BLOCKS
// Off the nominal chip rate or deviation, bin and offset give the carrier within 2.6 kHz.
task automatic receive_tolerance(input string name);
  int first;
  reset_chip();
  first = expected_count;
  check_offset = 1'b1;
  offset_tolerance_hz = 2600.0;
  receive_case(name);
  expect_quiet_end(name);
  expect_counters(expected_count - first, 0, -1, 0, -1, name);
  check_offset = 1'b0;
endtask

task automatic run_tmode();
  int sweep;
  start_run(80000.0);
  receive_case("tmode");
  expect_quiet_end("tmode");
  expect_counters(1, 0, -1, 0, -1, "tmode");
  expect_loss_irq("tmode, queue empty");
  expect_sweep_in_tick("tmode", sweep);
  expect_tick_count("tmode");

  // Word rate 100 ppm fast and slow, with strobe jitter
  reset_chip();
  jitter_ns = 10.0;
  word_ns = NOMINAL_WORD_NS / (1.0 + 100.0e-6);
  receive_case("short_t");
  expect_quiet_end("100 ppm fast");
  expect_counters(1, 0, -1, 0, -1, "100 ppm fast");
  expect_sweep_in_tick("100 ppm fast", sweep);
  expect_tick_count("100 ppm fast");

  reset_chip();
  word_ns = NOMINAL_WORD_NS / (1.0 - 100.0e-6);
  receive_case("short_c");
  expect_quiet_end("100 ppm slow");
  expect_counters(1, 0, -1, 0, -1, "100 ppm slow");
  expect_sweep_in_tick("100 ppm slow", sweep);
  expect_tick_count("100 ppm slow");

  // Chip rates from 90 to 110% of nominal
  jitter_ns = 0.0;
  word_ns = NOMINAL_WORD_NS;
  receive_tolerance("tmode_rate");
endtask

// 80 kHz deviation on bin edges, 40 kHz anywhere. The RTL loses three frames of
// tmode_deviation and the frame of tmode_edge, so the run fails, a listed miss.
task automatic run_tolerance();
  start_run(140000.0);
  receive_tolerance("tmode_deviation");
  receive_tolerance("tmode_edge");
  receive_tolerance("tmode_carrier");

  // Listed misses too. The RTL loses both frames, whose own bins give one detection or none. The
  // least level of the case files holds for the nominal deviation and chip rate alone, so it is
  // not checked here.
  check_offset = 1'b1;
  offset_tolerance_hz = 2600.0;
  check_level = 1'b0;
  receive_claimed("tmode_wide_stale");
  receive_claimed("tmode_slow_top");
  check_offset = 1'b0;
endtask

// RESETS
task automatic run_resets();
  logic [7:0] value;
  logic out;
  int entry;
  start_run(9000.0);

  // First cycle after rst_n: a sample word, and an SPI transfer 100 ns after
  reset_chip("short_c");
  spi_read(ADDR_ID, 2);
  if (spi_data[0] !== 8'h57 || spi_data[1] !== CHIP_VERSION)
    fail($sformatf("first transfer after rst_n read 0x%02h 0x%02h", spi_data[0], spi_data[1]));
  entry = expected_count - 1;

  // trst_n in an IDCODE scan and in an instruction scan, then IDCODE at the next tck edge
  tap_instruction(IR_IDCODE);
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  for (int k = 0; k < 13; k++)
    tap_step(1'b0, 1'b1, out);
  trst_pulse();
  expect_idcode_after_reset("trst_n in a data scan");
  tap_move(1'b1);
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  tap_step(1'b0, 1'b1, out);
  tap_step(1'b0, 1'b0, out);
  trst_pulse();
  expect_idcode_after_reset("trst_n in an instruction scan");

  // Reset values to look for after the next rst_n
  write_register(ADDR_CONTROL, 8'h03);
  write_register(ADDR_THRESHOLD, 8'h5C);
  finish_case();
  noise_on();
  wait_status_bit(STATUS_NOT_EMPTY, STATUS_NOT_EMPTY, 2000.0, "frame after a first-cycle word");
  expect_tick_count("first sample word in the first cycle after rst_n");

  // rst_n in a FIFO burst: the rest of the transfer reads 0, the next one works
  spi_begin();
  spi_command(1'b0, ADDR_FIFO_DATA);
  spi_byte(8'h00, value);
  spi_byte(8'h00, value);
  if (value !== expected_length[entry][7:0])
    fail($sformatf("first queue byte 0x%02h, expected the length 0x%02h", value, expected_length[entry][7:0]));
  spi_byte(8'h00, value);
  spi_byte(8'h00, value);
  spi_byte(8'h00, value, 4);
  reset_chip();
  for (int k = 0; k < 3; k++) begin
    spi_byte(8'hFF, value);
    if (value !== 8'h00)
      fail($sformatf("spi_miso 0x%02h in a transfer that rst_n ended", value));
  end
  spi_end();
  spi_read(ADDR_ID, 9);
  if (spi_data[0] !== 8'h57 || spi_data[1] !== CHIP_VERSION || spi_data[2] !== CONTROL_DEFAULT
      || spi_data[3] !== THRESHOLD_DEFAULT || spi_data[4] !== STATUS_FILLING || spi_data[5] !== 8'h00
      || spi_data[6] !== 8'h00 || spi_data[7] !== 8'h00 || spi_data[8] !== 8'h00)
    fail($sformatf("registers after rst_n in a burst: %02h %02h %02h %02h %02h %02h %02h %02h %02h",
                   spi_data[0], spi_data[1], spi_data[2], spi_data[3], spi_data[4], spi_data[5],
                   spi_data[6], spi_data[7], spi_data[8]));
  spi_read(ADDR_FIFO_DATA, 4);
  if ({spi_data[0], spi_data[1], spi_data[2], spi_data[3]} !== 32'd0)
    fail("queue not empty after rst_n");

  // rst_n in mid-reception, then the same frame again from the first cycle after
  noise_on();
  start_case("short_c");
  while (status == 8'h00 && play_count != 0)
    @(status or player_moved);
  if (status == 8'h00)
    fail("short_c claimed no context");
  wait_us(150.0);
  rst_n = 1'b0;
  wait_cycles(3);
  if (status !== 8'h00 || irq !== 1'b0)
    fail($sformatf("status 0x%02h irq %b while rst_n is low", status, irq));
  reset_chip("short_c");
  expect_register(ADDR_BUSY, 8'h00, "first transfer after rst_n in mid-reception");

  // spi_cs_n high in mid-transfer, with samples running
  spi_begin();
  spi_command(1'b0, ADDR_ID);
  spi_byte(8'h00, value);
  spi_byte(8'h00, value);
  if (value !== 8'h57)
    fail($sformatf("ID 0x%02h in a transfer cut later", value));
  spi_byte(8'h00, value, 3);
  spi_end();
  spi_read(ADDR_ID, 4);
  if ({spi_data[0], spi_data[1], spi_data[2], spi_data[3]} !== {8'h57, CHIP_VERSION, CONTROL_DEFAULT, THRESHOLD_DEFAULT})
    fail("read after a transfer cut in a byte");
  spi_begin();
  spi_byte({1'b1, ADDR_THRESHOLD}, value, 4);
  spi_end();
  expect_register(ADDR_THRESHOLD, THRESHOLD_DEFAULT, "after a command cut in its fifth bit");
  spi_begin();
  spi_command(1'b1, ADDR_CONTROL);
  spi_byte(8'h03, value);
  spi_byte(8'h5A, value, 5);
  spi_end();
  spi_read(ADDR_CONTROL, 2);
  if (spi_data[0] !== 8'h03 || spi_data[1] !== THRESHOLD_DEFAULT)
    fail($sformatf("write burst cut in its second byte left CONTROL 0x%02h THRESHOLD 0x%02h",
                   spi_data[0], spi_data[1]));
  write_register(ADDR_CONTROL, CONTROL_DEFAULT);

  noise_on();
  collect_case();
  expect_quiet_end("frame after rst_n in mid-reception");
  expect_counters(1, 0, -1, 0, -1, "after rst_n in mid-reception");
  expect_tick_count("after rst_n in mid-reception");

  // Words at the release: twelve complex samples, whose first strobe rises in the last cycle of
  // the reset or in the first cycle after it. A word in the reset is ignored, and so is the Q
  // word after it, which leaves eleven samples and TICK 1. A word after it is taken.
  reset_chip("", 12, 1.0);
  expect_burst_tick(12, 1, "first strobe in the last clk cycle of rst_n");
  reset_chip("", 12, 2.0);
  expect_burst_tick(12, 2, "first strobe in the first clk cycle after the release");
endtask

task automatic expect_burst_tick(input int count, input longint tick, input string what);
  longint value;
  wait_samples(count);
  #(2000.0);
  read_tick(value);
  if (value != tick)
    fail($sformatf("%s: TICK %0d after %0d complex samples, expected %0d", what, value, count, tick));
endtask

// BIST
task automatic check_bist_result(input longint start, input longint seen, input string what, output int cycles);
  longint bench_count;
  int tolerance;
  cycles = bist_status[79:64];
  bench_count = seen - start;
  $display("%s: march %0d cycles, %0d cycles from BIST_START to the scan that saw done", what, cycles,
           bench_count);
  if (bist_status[1:0] !== 2'b01)
    fail($sformatf("%s: done %b running %b", what, bist_status[0], bist_status[1]));
  if (bist_status[7:2] !== 6'd0)
    fail($sformatf("%s: fail flags %b (ring0 first)", what, bist_status[7:2]));
  if (bist_status[63:8] !== 56'd0)
    fail($sformatf("%s: addresses 0x%014h, all 0 on a pass", what, bist_status[63:8]));
  if (cycles != 5125)
    fail($sformatf("%s: %0d cycles, a pass takes 5125", what, cycles));

  // Start within 5 cycles, done across 3 tck periods, a poll every 7
  tolerance = 5 + int'(1100.0 / period_ns) + 2;
  if (longint'(cycles) > bench_count || bench_count - cycles > tolerance)
    fail($sformatf("%s: march counted %0d cycles, the bench %0d (allowed %0d less)", what, cycles,
                   bench_count, tolerance));
endtask

task automatic run_bist();
  longint start, seen;
  int cycles, again;
  logic [7:0] value;
  start_run(8000.0);

  expect_idcode("after trst_n");
  expect_bypass(IR_BYPASS);
  expect_bypass(4'b0110);
  expect_bypass(4'b0000);
  tap_instruction(IR_BIST_STATUS);
  bist_read();
  if (bist_status !== 80'd0)
    fail($sformatf("BIST_STATUS 0x%020h before any pass", bist_status));
  expect_register(ADDR_STATUS, STATUS_FILLING, "before BIST");

  // First pass, with a second start and trst_n while it runs
  bist_start();
  start = tap_update_cycle;
  tap_instruction(IR_BIST_STATUS);
  bist_read(2);
  if (bist_status[1:0] !== 2'b10)
    fail($sformatf("BIST_STATUS done %b running %b just after the start", bist_status[0], bist_status[1]));
  read_register(ADDR_STATUS, value);
  if (!value[2])
    fail($sformatf("STATUS 0x%02h in a march, bit 2 clear", value));
  wait_cycles(1000);
  bist_start();
  trst_pulse();
  expect_idcode_after_reset("trst_n in a march");
  bist_wait_done(400, seen);
  $display("FIGURE bist_cycles %0d", bist_status[79:64]);
  check_bist_result(start, seen, "first pass", cycles);
  expect_register(ADDR_STATUS, STATUS_FILLING | STATUS_BIST, "after a march, before rst_n");

  // A start after a pass runs it again
  bist_start();
  start = tap_update_cycle;
  bist_wait_done(400, seen);
  check_bist_result(start, seen, "second pass", again);
  if (again != cycles)
    fail($sformatf("second pass %0d cycles, first %0d", again, cycles));

  // rst_n returns the memories and the TAP's instruction to IDCODE; no claim from the march
  // patterns, then a frame
  reset_chip();
  tap_data(32, '0);
  if (tap_out[31:0] !== IDCODE_VALUE)
    fail($sformatf("data scan after rst_n with BIST_STATUS loaded: 0x%08h, expected IDCODE", tap_out[31:0]));
  expect_register(ADDR_STATUS, STATUS_FILLING, "after rst_n following a march");
  noise_on();
  start_case("short_c");
  expect_no_claim_before(320, "after a march");
  collect_case();
  expect_quiet_end("after a march");
  expect_counters(1, 0, -1, 0, -1, "after a march");

  // rst_n in a march stops it
  bist_start();
  tap_instruction(IR_BIST_STATUS);
  bist_read(2);
  if (bist_status[1] !== 1'b1)
    fail("third pass not running");
  wait_cycles(2000);
  reset_chip();
  expect_register(ADDR_STATUS, STATUS_FILLING, "after rst_n in a march");
  wait_cycles(20);
  bist_read(2);
  if (bist_status[1] !== 1'b0)
    fail("march still running after rst_n");
  noise_on();
  start_case("short_c");
  expect_no_claim_before(320, "after rst_n in a march");
  collect_case();
  expect_quiet_end("after rst_n in a march");
  expect_counters(1, 0, -1, 0, -1, "after rst_n in a march");
endtask

// SPI
function automatic logic [7:0] reset_value(input logic [6:0] address);
  case (address)
    ADDR_ID: return 8'h57;
    ADDR_VERSION: return CHIP_VERSION;
    ADDR_CONTROL: return CONTROL_DEFAULT;
    ADDR_THRESHOLD: return THRESHOLD_DEFAULT;
    ADDR_STATUS: return STATUS_FILLING;
    default: return 8'h00;
  endcase
endfunction

task automatic run_spi();
  logic [7:0] value;
  logic [7:0] snapshot;
  longint tick;
  int sweep, words;
  logic [6:0] read_only [20] = '{7'h00, 7'h01, 7'h04, 7'h05, 7'h06, 7'h07, 7'h0D, 7'h0E, 7'h0F, 7'h10,
                                  7'h11, 7'h14, 7'h15, 7'h16, 7'h17, 7'h18, 7'h19, 7'h1A, 7'h20, 7'h7F};
  start_run(8000.0);

  // Reset values, one at a time and in a burst, before any sample
  for (int address = 0; address < 32; address++)
    expect_register(7'(address), reset_value(7'(address)), "reset value");
  foreach (read_only[k])
    if (read_only[k] >= 7'h20)
      expect_register(read_only[k], 8'h00, "unused address");
  spi_read(ADDR_ID, 13, 8'hFF);
  for (int k = 0; k < 13; k++)
    if (spi_data[k] !== reset_value(7'(k)))
      fail($sformatf("burst from 0x00: byte %0d reads 0x%02h, expected 0x%02h", k, spi_data[k],
                     reset_value(7'(k))));

  // The address wraps from 0x7F to 0x00
  spi_read(7'h7F, 3, 8'hFF);
  if (spi_data[0] !== 8'h00 || spi_data[1] !== 8'h57 || spi_data[2] !== CHIP_VERSION)
    fail($sformatf("burst from 0x7F reads 0x%02h 0x%02h 0x%02h, expected 0x00 0x57 0x%02h", spi_data[0],
                   spi_data[1], spi_data[2], CHIP_VERSION));

  // Writes, bursts and read-only addresses; CONTROL bits 7:4 read 0
  write_register(ADDR_CONTROL, 8'hF5);
  expect_register(ADDR_CONTROL, 8'h05, "CONTROL write of 0xF5");
  write_register(ADDR_THRESHOLD, 8'hA5);
  expect_register(ADDR_THRESHOLD, 8'hA5, "THRESHOLD write");
  spi_data[0] = 8'h06;
  spi_data[1] = 8'h5A;
  spi_write(ADDR_CONTROL, 2);
  spi_read(ADDR_CONTROL, 2);
  if (spi_data[0] !== 8'h06 || spi_data[1] !== 8'h5A)
    fail($sformatf("burst write read back 0x%02h 0x%02h", spi_data[0], spi_data[1]));
  foreach (read_only[k])
    write_register(read_only[k], 8'hFF);
  for (int k = 0; k < 4; k++)
    spi_data[k] = 8'hC3 ^ 8'(k);
  spi_data[2] = CONTROL_DEFAULT;
  spi_data[3] = THRESHOLD_DEFAULT;
  spi_write(ADDR_ID, 4);
  for (int address = 0; address < 32; address++)
    expect_register(7'(address), reset_value(7'(address)), "after writes to read-only addresses");

  // Traffic; the host watches but leaves the queue alone
  noise_on();
  start_case("spi_pair");
  wait_case_sample(4 * 16);
  read_register(ADDR_STATUS, value);
  if (value !== STATUS_FILLING)
    fail($sformatf("STATUS 0x%02h 16 ticks after rst_n", value));
  wait_case_sample(4 * 80);
  read_register(ADDR_STATUS, value);
  if (value !== 8'h00)
    fail($sformatf("STATUS 0x%02h 80 ticks after rst_n", value));

  wait_case_sample(4 * 100);
  tick = samples_sent / 4 - 1;
  read_register(ADDR_TICK0, snapshot);
  if (8'(snapshot - 8'(tick)) > 8'd1)
    fail($sformatf("TICK0 0x%02h with ring word %0d the newest", snapshot, tick));
  read_register(ADDR_SWEEP_HI, value);
  if (value !== 8'h00)
    fail($sformatf("SWEEP_HI 0x%02h, not the snapshot 0 taken at reset", value));
  expect_sweep_in_tick("spi", sweep);
  wait_case_sample(4 * 400);
  read_register(ADDR_TICK1, value);
  if (value !== 8'h00)
    fail($sformatf("TICK1 0x%02h, not the snapshot 0 taken at tick %0d", value, tick));

  finish_case();
  words = 0;
  for (int entry = 0; entry < expected_count; entry++)
    words += 2 + (expected_length[entry] + 3) / 4;
  collect_case(100.0, 2000.0, 0);
  if (queue_words != words)
    fail($sformatf("FIFO_WORDS %0d, expected %0d for the two records", queue_words, words));
  expect_tick_count("spi");
  noise_on();
  expect_counters(2, 0, -1, 0, -1, "spi");

  // irq follows the queue and its enable
  expect_irq(1'b1, "queue not empty, IRQ_FIFO set");
  write_register(ADDR_CONTROL, 8'h05);
  expect_irq(1'b0, "queue not empty, IRQ_FIFO clear");
  write_register(ADDR_CONTROL, 8'h03);
  expect_irq(1'b1, "queue not empty, IRQ_LOSS clear");
  write_register(ADDR_CONTROL, CONTROL_DEFAULT);

  // A burst cut in its sixth byte removes five bytes; the next crosses the record boundary
  spi_begin();
  spi_command(1'b0, ADDR_FIFO_DATA);
  spi_byte(8'h00, value);
  for (int k = 0; k < 5; k++)
    spi_byte(8'h00, parse_buffer[k]);
  spi_byte(8'h00, value, 3);
  spi_end();
  parse_bytes(5);
  spi_read(ADDR_FIFO_DATA, 4 * words - 5);
  parse_read_bytes(4 * words - 5);
  if (records_received != 2)
    fail($sformatf("%0d records parsed, expected 2", records_received));
  expect_all_received("spi");

  spi_read(ADDR_STATUS, 4);
  if (spi_data[0] !== 8'h00 || spi_data[2] !== 8'h00 || spi_data[3] !== 8'h00)
    fail($sformatf("STATUS 0x%02h FIFO_WORDS 0x%02h%02h after the queue was read", spi_data[0], spi_data[3],
                   spi_data[2]));
  expect_irq(1'b0, "queue empty");

  // Reading the empty queue returns 0 and removes nothing
  spi_read(ADDR_FIFO_DATA, 8);
  for (int k = 0; k < 8; k++)
    if (spi_data[k] !== 8'h00)
      fail($sformatf("empty queue byte %0d reads 0x%02h", k, spi_data[k]));
  expect_register(ADDR_FIFO_WORDS_LO, 8'h00, "after reading the empty queue");

  // A write of any value clears an RC counter, and writes elsewhere leave it
  write_register(ADDR_LOST, 8'h00);
  write_register(ADDR_NO_SYNC, 8'hA5);
  expect_register(ADDR_FRAMES, 8'd2, "FRAMES after writes to CONTROL, LOST and NO_SYNC");
  write_register(ADDR_FRAMES, 8'h5A);
  expect_register(ADDR_FRAMES, 8'h00, "FRAMES after a write");
endtask

// ERRORS
task automatic run_errors();
  logic [7:0] value;
  logic [7:0] overruns;
  logic [7:0] no_sync;
  logic [7:0] control;
  start_run(14000.0);

  // An invalid 3-of-6 code word and a failed CRC: counted and nothing queued, with LOSS and
  // irq low throughout
  noise_on();
  start_case("coding");
  watch_crc_errors("coding");
  collect_case();
  expect_quiet_end("coding");
  expect_counters(0, 0, -1, 0, -1, "coding");
  if (count_crc < 2)
    fail($sformatf("CRC_ERRORS %0d after a bad 3-of-6 code word and a failed CRC", count_crc));
  read_register(ADDR_STATUS, value);
  if (value !== 8'h00)
    fail($sformatf("STATUS 0x%02h after CRC errors alone, expected 0x00", value));
  expect_crc_without_loss(2, "coding");
  clear_counters();

  // PAUSE from rst_n: four stub pairs claim the contexts lowest first and a ninth stub is lost.
  // Pairs lie 19 bins and 128 ticks apart, so every stub claims its own context. THRESHOLD 0x60
  // keeps each stub to detections in its own bin.
  reset_chip();
  control = CONTROL_RX_EN | CONTROL_IRQ_LOSS | CONTROL_PAUSE;
  write_register(ADDR_THRESHOLD, 8'h60);
  write_register(ADDR_CONTROL, control);
  expect_register(ADDR_CONTROL, control, "CONTROL with PAUSE");
  start_case("pause_head");
  noise_on();
  expect_busy_at(97, 8'h03, 0, "first stub pair under PAUSE");
  expect_busy_at(225, 8'h0F, 0, "second stub pair under PAUSE");
  expect_busy_at(353, 8'h3F, 0, "third stub pair under PAUSE");
  expect_busy_at(481, 8'hFF, 0, "fourth stub pair under PAUSE");
  expect_busy_at(609, 8'hFF, -1, "ninth stub with every context busy");
  if (count_overruns != 0 || count_frames != 0 || count_crc != 0)
    fail("a context finished while PAUSE was set");
  if (claims - claims_at_clear != 8)
    fail($sformatf("%0d claims under PAUSE, expected 8", claims - claims_at_clear));
  expect_loss_set(control, "LOST alone");

  // LOST saturates. At THRESHOLD 1 noise is detected in most bins of every sweep, and with
  // every context busy and no tag window left open each detection is lost.
  wait_case_sample(4 * 650);
  write_register(ADDR_THRESHOLD, 8'h01);
  wait_case_sample(4 * 690);
  write_register(ADDR_THRESHOLD, 8'h60);
  expect_register(ADDR_LOST, 8'hFF, "LOST after some 40 ticks of noise detections with every context busy");

  // The sync words of the first pair end in tick 65, so it is claimed while 71 or fewer words
  // are written and replays from word 0. It is 1004 words behind the writer at tick 1004 and
  // aborts under PAUSE once it is 1008 behind.
  expect_busy_at(1003, 8'hFF, -1, "first stub pair 1004 words behind");
  if (count_overruns != 0)
    fail($sformatf("OVERRUNS %0d with the first stub pair 1004 words behind", count_overruns));
  expect_busy_at(1011, 8'hFC, -1, "first stub pair 1012 words behind");
  if (count_overruns != 2)
    fail($sformatf("OVERRUNS %0d with the first stub pair 1012 words behind, expected 2", count_overruns));

  // At the end of the head the second pair is 896 words behind the writer
  idle_noise = 1'b0;
  finish_case();
  start_case("pause_tail");
  noise_on();
  control = CONTROL_RX_EN | CONTROL_IRQ_LOSS;
  write_register(ADDR_CONTROL, control);
  collect_case();
  expect_quiet_end("pause");
  read_counters();
  if (count_overruns != 2)
    fail($sformatf("OVERRUNS %0d, expected 2 (the first stub pair alone was 1008 words behind)", count_overruns));
  expect_irq(1'b1, "LOST and OVERRUNS set");

  // Each counter is cleared by its own write alone; no context is busy to move them meanwhile.
  // OVERRUNS alone keeps LOSS set.
  overruns = count_overruns;
  write_register(ADDR_LOST, 8'hC3);
  read_counters();
  if (count_lost != 0 || count_overruns != overruns)
    fail($sformatf("after a write to LOST: LOST %0d OVERRUNS %0d, expected 0 and %0d", count_lost,
                   count_overruns, overruns));
  expect_loss_set(control, "OVERRUNS alone");
  no_sync = count_no_sync;
  write_register(ADDR_OVERRUNS, 8'h3C);
  read_counters();
  if (count_overruns != 0 || count_no_sync != no_sync)
    fail($sformatf("after a write to OVERRUNS: OVERRUNS %0d NO_SYNC %0d, expected 0 and %0d", count_overruns,
                   count_no_sync, no_sync));
  read_register(ADDR_STATUS, value);
  if (value !== 8'h00)
    fail($sformatf("STATUS 0x%02h with LOST and OVERRUNS cleared, CRC_ERRORS %0d", value, count_crc));
  expect_irq(1'b0, "LOST and OVERRUNS cleared");
  write_register(ADDR_THRESHOLD, THRESHOLD_DEFAULT);
endtask

// WORD RATE OFF NOMINAL

// REVIEW FINDINGS
// R1: three stub pairs and a seventh stub hold seven contexts under PAUSE, then a C-mode frame
// claims the eighth. Its C-template detections 32 ticks later find every context busy, so they
// must join the frame's own context or LOST counts them.
task automatic review_r1(input string name, input string what);
  clear_counters();
  write_register(ADDR_CONTROL, CONTROL_DEFAULT | CONTROL_PAUSE);
  noise_on();
  start_case({name, "_head"});
  expect_busy_at(463, 8'h7F, 0, {what, ", seven stubs under PAUSE"});
  expect_busy_at(583, 8'hFF, 0, {what, " after its C-template detection"});
  idle_noise = 1'b0;
  finish_case();
  read_counters();
  if (count_lost != 0 || count_frames != 0 || count_overruns != 0)
    fail($sformatf("%s: LOST %0d FRAMES %0d OVERRUNS %0d at the end of PAUSE, all 0 expected", what,
                   count_lost, count_frames, count_overruns));
  if (claims - claims_at_clear != 8)
    fail($sformatf("%s: %0d claims for seven stubs and one frame", what, claims - claims_at_clear));
  start_case({name, "_tail"});
  noise_on();
  write_register(ADDR_CONTROL, CONTROL_DEFAULT);
  collect_case();
  expect_quiet_end(what);
  expect_counters(1, 0, -1, 0, -1, what);
endtask

task automatic run_review();
  start_run(20000.0);
  write_register(ADDR_THRESHOLD, 8'h60);
  review_r1("r1_a", "R1, C mode format A");
  review_r1("r1_b", "R1, C mode format B");

  // R2: a stub pair at bins 2 and 21 is detected in one sweep and claims two contexts. The
  // bins lie in different lane groups, so their detections leave the sweep some 400 cycles apart.
  reset_chip();
  write_register(ADDR_THRESHOLD, 8'h60);
  rise_gap_least = 1.0e9;
  noise_on();
  start_case("r2");
  expect_busy_at(175, 8'h03, 0, "R2, stub pair");
  collect_case();
  expect_quiet_end("R2");
  $display("R2: closest claims %0.1f ns apart", rise_gap_least);
  if (rise_gap_least > 572.0 * period_ns)
    fail($sformatf("R2: no two contexts claimed within one sweep (closest %0.1f ns)", rise_gap_least));
  expect_counters(1, 0, -1, 0, -1, "R2");

  // At THRESHOLD 0x6D only the C template detects a C-mode frame sent from its last three
  // preamble pairs, and the frame must still be received.
  write_register(ADDR_THRESHOLD, 8'h6D);
  clear_counters();
  receive_case("c_header");
  expect_quiet_end("C template alone");
  expect_counters(1, 0, -1, 0, -1, "C template alone");
  write_register(ADDR_THRESHOLD, THRESHOLD_DEFAULT);
endtask

// SECOND REVIEW: strong frames at sub-chip shifts
localparam real DEVIATION_HZ = 50000.0;

// Tones of a carrier that lie inside the outer edges of bins 0 and 23
function automatic int tones_in_band(input int carrier_hz);
  real edge_hz;
  edge_hz = (BIN_MIDDLE + 0.5) * BIN_HZ;
  return int'(real'(carrier_hz) - DEVIATION_HZ >= -edge_hz) + int'(real'(carrier_hz) + DEVIATION_HZ <= edge_hz);
endfunction

task automatic run_strong();
  longint low, high;
  int count, allowed, released;
  bit first;
  start_run(11000.0);
  noise_on();
  start_case("strong_shift");
  watch_crc_errors("strong");
  collect_case();
  expect_quiet_end("strong");
  expect_counters(4, 0, -1, 0, -1, "strong");

  // The four frames are queued and nothing is lost. A failed block elsewhere in the case
  // sets no LOSS, which the coding and full-load cases test with failed blocks of their own.
  expect_crc_without_loss(0, "strong");

  // R13: a frame's own detections claim one context. A hunting context takes only detections
  // within 2 bins, so each tone 50 kHz off the carrier that lies in the band may claim one more.
  first = 1'b1;
  for (int entry = 0; entry < expected_count; entry++)
    if (expected_case[entry] == "strong_shift" && expected_found[entry]) begin
      count = 0;
      foreach (claim_ticks[k])
        if (claim_ticks[k] >= expected_tick[entry] - 80 && claim_ticks[k] <= expected_tick[entry] + 40)
          count++;
      allowed = 1 + tones_in_band(expected_carrier_hz[entry]);
      $display("strong_shift frame %0d: tick %0d from the expected, %0d claims around it, 1 to %0d allowed", entry,
               expected_tick_error[entry], count, allowed);
      if (count < 1 || count > allowed)
        fail($sformatf("strong_shift frame %0d: %0d claims from 80 ticks before tick %0d to 40 after, 1 to %0d allowed",
                       entry, count, expected_tick[entry], allowed));

      // R15: identical frames report the same point whatever their noise and shift.
      if (first || expected_tick_error[entry] < low)
        low = expected_tick_error[entry];
      if (first || expected_tick_error[entry] > high)
        high = expected_tick_error[entry];
      first = 1'b0;
    end
  if (high - low > 2)
    fail($sformatf("arrival ticks of identical frames spread over %0d ticks", high - low));

  // A second context on one frame is released at its sync without a count. Every other release
  // counts, since no other context reaches a sync word here: tones lie 50 kHz off, and a tail
  // context stops hunting at least 28 ticks before the next frame's sync word ends. A release and
  // a claim of one context in one cycle show no edge, so the pins may show fewer claims, never more.
  released = count_frames + count_no_sync + count_crc + count_overruns;
  $display("strong: %0d claims, %0d releases counted", claims - claims_at_clear, released);
  if (claims - claims_at_clear > released)
    fail($sformatf("strong: %0d claims and %0d releases in FRAMES, NO_SYNC, CRC_ERRORS and OVERRUNS",
                   claims - claims_at_clear, released));
endtask

// LONGEST FRAMES
task automatic run_maxlen();
  start_run(32000.0);
  check_offset = 1'b1;
  receive_case("maxlen", 1000.0, 3000.0);
  expect_quiet_end("maxlen");
  expect_counters(1, 0, -1, 0, -1, "maxlen");
endtask

// CASE FILTER
// +case=NAME plays that case of the claims run alone, and +part=N the cases of its part N. The
// sign-off bench plays the claims run in its two parts, as two runs, since on the final netlist
// the whole run takes 30 to 40 times as long as on the RTL.
int cases_selected = 0;
int claims_part = 0;                     // part of the claims run that the next cases belong to

function automatic bit case_selected(input string name);
  string only;
  int part;
  if ($value$plusargs("case=%s", only) && only != name)
    return 1'b0;
  if ($value$plusargs("part=%d", part) && part != claims_part)
    return 1'b0;
  cases_selected++;
  return 1'b1;
endfunction

// FRAMES IN CONTEXTS THAT ANOTHER DETECTION CLAIMED
// Followers of a committed frame, a workload of chained frames on four noise sequences, and a
// frame after a false detection. Each case starts at the first sample after rst_n, and each
// frame must be queued once, with a bin within one of its carrier's and with bin and offset
// within a bin of the carrier.
task automatic receive_claimed(input string name);
  int first;
  if (!case_selected(name))
    return;
  reset_chip();
  first = expected_count;
  receive_case(name);
  expect_quiet_end(name);
  expect_counters(expected_count - first, -1, -1, 0, -1, name);
endtask

// HUNTING CONTEXT 5
// Under PAUSE no context is released, so the five preambles of side_preamble hold contexts 0 to 4
// and its frame claims context 5 in tick 471. PAUSE clears two ticks later, 66 ticks before the
// frame's sync word ends, which leaves the replay time to catch up.
localparam int SIDE_CLAIM_TICK = 471;

task automatic receive_side();
  int first;
  if (!case_selected("side_preamble"))
    return;
  reset_chip();
  first = expected_count;
  write_register(ADDR_CONTROL, CONTROL_DEFAULT | CONTROL_PAUSE);
  noise_on();
  start_case("side_preamble");
  expect_busy_at(SIDE_CLAIM_TICK + 2, 8'h3F, 0, "side_preamble, five preambles and the frame under PAUSE");
  write_register(ADDR_CONTROL, CONTROL_DEFAULT);
  collect_case();
  expect_quiet_end("side_preamble");
  expect_counters(expected_count - first, -1, -1, 0, -1, "side_preamble");
endtask

// STALE CONTEXTS
localparam int STALE_LAST_WORD = 115;           // last word of the stale_preamble burst

task automatic receive_stale();
  int first_release, burst_claims;
  longint bound;
  if (!case_selected("stale_preamble"))
    return;
  reset_chip();
  first_release = release_ticks.size();
  receive_case("stale_preamble");
  expect_quiet_end("stale_preamble");
  burst_claims = claims - claims_at_clear;
  expect_counters(0, 0, 0, 0, burst_claims, "stale_preamble");
  if (burst_claims == 0)
    fail("stale_preamble: the burst claimed no context");

  // No sweep holds the burst's last word after 63 more ticks, and a hunting context that no
  // detection has joined for 63 ticks is released at the scan's next visit once its replay has
  // caught up, so with a tick for each of those steps every context of the burst is idle 128 ticks
  // after that word.
  bound = case_tick_base + STALE_LAST_WORD + 128;
  for (int k = first_release; k < release_ticks.size(); k++) begin
    $display("stale_preamble: release in word %0d of the case, at most %0d allowed", release_ticks[k] - case_tick_base,
             bound - case_tick_base);
    if (release_ticks[k] > bound)
      fail($sformatf("stale_preamble: context released in word %0d of the case, after word %0d",
                     release_ticks[k] - case_tick_base, bound - case_tick_base));
  end
endtask

// CUT FRAMES
// A cut frame's context decodes until its first CRC, 1,024 chips after the mode word. With cut
// above 0 the case ends once every context is idle, and each cut frame must have counted in
// CRC_ERRORS. With cut 0 the cut frames' contexts are left to the next rst_n, and the case ends
// 1 ms after the whole frame's last expected record, by which time any copy would be queued.
task automatic receive_cut(input string name, input int cut);
  int first;
  realtime deadline;
  if (!case_selected(name))
    return;
  reset_chip();
  first = expected_count;
  receive_case(name);
  if (cut > 0) begin
    deadline = $realtime + 12.0e6;
    do begin
      wait_us(50.0);
      service_queue();
    end while (last_busy != 8'h00 && $realtime < deadline);
    expect_quiet_end(name);
  end else begin
    wait_us(1000.0);
    service_queue();
    expect_all_received(name);
  end
  expect_counters(expected_count - first, -1, -1, 0, -1, name);
  if (count_crc < cut)
    fail($sformatf("%s: CRC_ERRORS %0d, the blocks of the %0d cut frames must all fail", name, count_crc, cut));
endtask

// PAUSE OVER A SYNC WORD
// PAUSE is set at tick hold of the case, or before it for 0, and cleared at tick resume. No
// context may finish meanwhile.
task automatic receive_paused(input string name, input int hold, input int resume);
  int first;
  logic [7:0] frames, crc, no_sync;
  if (!case_selected(name))
    return;
  reset_chip();
  first = expected_count;
  if (hold == 0)
    write_register(ADDR_CONTROL, CONTROL_DEFAULT | CONTROL_PAUSE);
  noise_on();
  start_case(name);
  if (hold > 0) begin
    wait_case_sample(4 * hold);
    write_register(ADDR_CONTROL, CONTROL_DEFAULT | CONTROL_PAUSE);
  end
  read_counters();
  frames = count_frames;
  crc = count_crc;
  no_sync = count_no_sync;
  wait_case_sample(4 * resume);
  read_counters();
  if (count_frames != frames || count_crc != crc || count_no_sync != no_sync || count_overruns != 0)
    fail($sformatf("%s: a context finished under PAUSE (FRAMES %0d CRC_ERRORS %0d NO_SYNC %0d OVERRUNS %0d)", name,
                   count_frames, count_crc, count_no_sync, count_overruns));
  write_register(ADDR_CONTROL, CONTROL_DEFAULT);
  collect_case();
  expect_quiet_end(name);
  expect_counters(expected_count - first, -1, -1, 0, -1, name);
endtask

// HOST WRITES AT SET TICKS
// NAME.wr holds a count and then the tick, address and value of each write. The writes of tick T
// start as sample 4T of the case is sent.
localparam int WRITE_CAPACITY = 8;

logic [31:0] write_list [1 + 3 * WRITE_CAPACITY];

task automatic receive_written(input string name);
  string path;
  int handle, count, first, tick;
  if (!case_selected(name))
    return;
  path = {"tests/cases/", name, ".wr"};
  handle = $fopen(path, "r");
  if (handle == 0) begin
    fail($sformatf("cannot open %s", path));
    return;
  end
  $fclose(handle);
  // The simulation has two states, so words that the file leaves out keep an all-ones mark
  for (int k = 0; k < 1 + 3 * WRITE_CAPACITY; k++)
    write_list[k] = '1;
  $readmemh(path, write_list);
  count = write_list[0];
  if (count < 1 || count > WRITE_CAPACITY || write_list[3 * count] == '1) begin
    fail($sformatf("%s: bad write list", path));
    return;
  end

  reset_chip();
  first = expected_count;
  noise_on();
  start_case(name);
  for (int k = 0; k < count; k++) begin
    tick = write_list[1 + 3 * k];
    wait_case_sample(4 * tick);
    if (play_count == 0)
      fail($sformatf("%s: the case ended before the write for tick %0d", name, tick));
    write_register(7'(write_list[2 + 3 * k]), 8'(write_list[3 + 3 * k]));
  end
  collect_case();
  expect_quiet_end(name);
  expect_counters(expected_count - first, -1, -1, 0, -1, name);
endtask

task automatic run_claims();
  start_run(380000.0);
  check_offset = 1'b1;
  offset_tolerance_hz = BIN_HZ;

  // The case files hold a least level 15 dB under a full match at the frame's amplitude (128 at
  // amplitude 15), while a context claimed by noise carries its detection's level, near 110.
  check_level = 1'b1;

  // Part 1: followers, chained frames, a side and a stale context, and the first cut frames
  claims_part = 1;
  receive_claimed("follow_edge");
  receive_claimed("follow_weak");
  receive_claimed("follow_far11");
  receive_claimed("follow_far12");
  receive_claimed("chain_1");
  receive_claimed("chain_2");
  receive_claimed("chain_3");
  receive_claimed("chain_4");
  receive_claimed("false_claim");
  receive_side();
  receive_stale();

  // A frame as the eighth in progress, after a cut frame and under PAUSE. Bin and offset must
  // give the carrier within 2 kHz.
  offset_tolerance_hz = 2000.0;
  receive_cut("full_tone_13", 7);
  receive_cut("full_tone_12", 0);
  receive_cut("full_tone_0", 8);
  receive_cut("after_cut", 1);

  // Part 2: the rest of the cut and paused frames, the T-mode retries, a long T-mode preamble, a
  // late claim and a frame near the top of the band
  claims_part = 2;
  receive_cut("after_cut_13", 0);
  receive_paused("pause_sync", 0, 906);
  receive_paused("pause_preamble", 100, 300);

  receive_cut("full_tmode_13", 7);
  receive_cut("after_cut_tone", 1);
  receive_cut("after_cut_pair", 1);
  receive_paused("pause_side", 0, 878);
  receive_paused("pause_retry", 0, 890);
  receive_paused("pause_stale", 0, 891);
  receive_cut("full_tmode_stale", 7);
  receive_paused("pause_noise", 0, 890);

  // Retries on contexts 2 and 0 after the ring has wrapped
  receive_cut("full_tmode_wrap", 8);
  receive_cut("full_tmode_first", 8);

  // A T-mode frame whose own bins go quiet in a long preamble, as the eighth in progress, and a
  // frame that contexts claimed after its sync word find as well
  receive_cut("full_tmode_long", 7);
  receive_written("late_claim");

  // A frame at 40 kHz deviation near the top of the band. Off the nominal deviation the bound is
  // 2.6 kHz, and the least level of the case files holds for the nominal deviation alone.
  offset_tolerance_hz = 2600.0;
  check_level = 1'b0;
  receive_claimed("narrow_top");
  if (cases_selected == 0)
    fail("+case and +part name no case of the claims run");
endtask
