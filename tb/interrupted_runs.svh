// INTERRUPTED RECEPTION
// Every register from 0x11 to 0x1F, then from 0x00 to 0x0F, in the first two transfers after
// rst_n. The upper burst goes first and ends some 6 us after the release, before the first
// sweep can end, so SWEEP_LO still reads 0 and the TICK snapshot has not been taken.
task automatic expect_every_reset_value(input string what);
  spi_read(7'h11, 15);
  for (int k = 0; k < 15; k++)
    if (spi_data[k] !== reset_value(7'(7'h11 + k)))
      fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h", what, 7'h11 + k, spi_data[k],
                     reset_value(7'(7'h11 + k))));
  spi_read(ADDR_ID, 16);
  for (int k = 0; k < 16; k++)
    if (spi_data[k] !== reset_value(7'(k)))
      fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h", what, k, spi_data[k],
                     reset_value(7'(k))));
endtask

// Waits until the running case has claimed a context, then a little longer, so that slots run.
task automatic wait_reception(input real extra_us, input string what);
  while (status == 8'h00 && play_count != 0)
    @(status or player_moved);
  if (status == 8'h00)
    fail($sformatf("%s: no context claimed", what));
  wait_us(extra_us);
endtask

// MARCH OWNERSHIP
logic [7:0] march_registers [13];       // ID to NO_SYNC at the march start
logic [7:0] march_busy = 8'h00;
logic [7:0] march_held = 8'h00;         // status[7:0] since the last release in the march
logic march_irq = 1'b0;
bit march_watch = 1'b0;
bit march_release_open = 1'b0;
longint march_release_tick = 0;

// No context is claimed from the march start to rst_n, and none is released unless the run
// waits for a release
always @(status)
  if (march_watch) begin
    if ((status & ~march_held) != 8'h00 || !march_release_open)
      fail($sformatf("status[7:0] 0x%02h in a march that started with 0x%02h busy", status, march_busy));
    march_release_tick = samples_sent / 4 - 1;
    march_held = status;
  end

task automatic watch_march();
  march_busy = status;
  march_held = status;
  march_release_open = 1'b0;
  march_watch = 1'b1;
endtask

// Registers from ID to NO_SYNC just after the march start, with the queue and FRAMES as
// they were before it. CONTROL is at its reset value, so irq follows the queue and LOSS.
task automatic take_march_registers(input int words, input int frames, input string what);
  logic [7:0] loss;
  logic [7:0] not_empty;
  spi_read(ADDR_ID, 13);
  for (int k = 0; k < 13; k++)
    march_registers[k] = spi_data[k];
  if (spi_data[0] !== 8'h57 || spi_data[1] !== CHIP_VERSION || spi_data[2] !== CONTROL_DEFAULT
      || spi_data[3] !== THRESHOLD_DEFAULT)
    fail($sformatf("%s: ID 0x%02h VERSION 0x%02h CONTROL 0x%02h THRESHOLD 0x%02h", what, spi_data[0],
                   spi_data[1], spi_data[2], spi_data[3]));
  loss = (spi_data[9] != 8'h00 || spi_data[11] != 8'h00) ? STATUS_LOSS : 8'h00;
  not_empty = (words != 0) ? STATUS_NOT_EMPTY : 8'h00;
  march_irq = (words != 0 || loss != 8'h00);
  if (spi_data[4] !== (STATUS_BIST | not_empty | loss))
    fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h", what, spi_data[4], STATUS_BIST | not_empty | loss));
  if (spi_data[5] !== march_held)
    fail($sformatf("%s: BUSY 0x%02h, status[7:0] 0x%02h", what, spi_data[5], march_held));
  if ({spi_data[7], spi_data[6]} !== 16'(words) || spi_data[8] !== 8'(frames))
    fail($sformatf("%s: FIFO_WORDS 0x%02h%02h FRAMES %0d, expected %0d and %0d", what, spi_data[7],
                   spi_data[6], spi_data[8], words, frames));
  if (irq !== march_irq)
    fail($sformatf("%s: irq %b, expected %b", what, irq, march_irq));
endtask

task automatic expect_march_registers(input string what);
  spi_read(ADDR_ID, 13);
  for (int k = 0; k < 13; k++)
    if (spi_data[k] !== march_registers[k])
      fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h", what, k, spi_data[k],
                     march_registers[k]));
  if (irq !== march_irq)
    fail($sformatf("%s: irq %b, expected %b", what, irq, march_irq));
endtask

// RELEASE BY THE OVERRUN SCAN
// A context busy at the march start keeps its read pointer, which its last slot left at most
// one word past the newest complete word of the start. The scan releases the context once the
// writer is OVERRUN_WORDS ahead of the pointer.
localparam int OVERRUN_WORDS = 1008;
localparam int OVERRUN_EARLY = 16;      // ring words the pointer may lag the writer at the start
localparam int OVERRUN_LATE = 2;        // ring words for the scan to reach the context

task automatic expect_overrun_release(input longint start_tick, input string what);
  longint deadline;
  deadline = start_tick + 1 + OVERRUN_WORDS + OVERRUN_LATE;
  march_release_open = 1'b1;
  while (march_held !== 8'h00 && samples_sent / 4 - 1 <= deadline)
    @(status or player_moved);
  march_release_open = 1'b0;
  if (march_held !== 8'h00) begin
    fail($sformatf("%s: status[7:0] 0x%02h at tick %0d, the march started at tick %0d", what, march_held,
                   samples_sent / 4 - 1, start_tick));
    return;
  end
  $display("%s: released at tick %0d, %0d words after the march start", what, march_release_tick,
           march_release_tick - start_tick);
  if (march_release_tick < start_tick + OVERRUN_WORDS - OVERRUN_EARLY)
    fail($sformatf("%s: released at tick %0d, %0d words after the march start, %0d at the least", what,
                   march_release_tick, march_release_tick - start_tick, OVERRUN_WORDS - OVERRUN_EARLY));

  // BUSY clears, OVERRUNS counts each released context and sets LOSS, the rest holds
  march_registers[4] = march_registers[4] | STATUS_LOSS;
  march_registers[5] = 8'h00;
  march_registers[11] = march_registers[11] + 8'($countones(march_busy));
  march_irq = 1'b1;
  wait_cycles(20);
  expect_march_registers({what, ", after the release"});
endtask

// LAST SLOT AT THE MARCH START
// The pass with no march counts clk cycles from the release until the frame's context goes idle.
// The next passes repeat its samples from the release, so their slots fall in the same cycles.
// Their update edge comes 1 ns after a falling clk edge, LAST_LOAD_LEAD cycles before that count,
// so the first march cycle falls on the fourth context load of the frame's last slot.
localparam int LAST_LOAD_LEAD = 43;

int last_load_lead = LAST_LOAD_LEAD;
int release_to_idle = 0;
int marched_to_idle = 0;

task automatic count_release_to_idle(input bit marched);
  int count;
  count = 0;
  while (status === 8'h00) begin
    @(negedge clk);
    count++;
  end
  while (status !== 8'h00) begin
    @(negedge clk);
    count++;
  end
  if (marched)
    marched_to_idle = count;
  else
    release_to_idle = count;
endtask

// With the march on the fourth load the slot works on a stale context word and the frame stays
// busy. One cycle later the slot has its whole state, runs as without the march and commits the
// frame during it.
task automatic run_last_slot_march(input int delay, input bit commits);
  longint start, seen;
  int cycles, entry, words;
  string what;
  what = commits ? "march after the last load" : "march on the last load";
  if (release_to_idle <= last_load_lead)
    fail($sformatf("the pass with no march went idle %0d cycles after the release", release_to_idle));
  marched_to_idle = 0;
  reset_chip("short_c");
  entry = expected_count - 1;
  fork
    count_release_to_idle(1'b1);
  join_none
  fork
    repeat (release_to_idle - last_load_lead + delay) @(negedge clk);
    bist_start_hold();
  join
  #(1.0);
  watch_march();
  if (march_busy == 8'h00)
    fail($sformatf("%s: no context busy at the start", what));
  march_release_open = commits;
  bist_start_update();
  start = tap_update_cycle;
  $display("%s: started %0d cycles after the release with status[7:0] 0x%02h", what, release_to_idle
           - last_load_lead + delay, march_busy);

  // The frame's context goes idle in the cycle it does without the march, and the record is
  // queued with march data
  if (commits) begin
    repeat (2 * last_load_lead) begin
      if (status === 8'h00)
        break;
      @(negedge clk);
    end
    march_release_open = 1'b0;
    if (march_held !== 8'h00) begin
      fail($sformatf("%s: status[7:0] 0x%02h %0d cycles after the start", what, march_held, 2 * last_load_lead));
    end else if (marched_to_idle != release_to_idle) begin
      fail($sformatf("%s: context idle %0d cycles after the release, %0d without the march", what,
                     marched_to_idle, release_to_idle));
    end
    wait_cycles(20);
    if (irq !== 1'b1)
      fail($sformatf("%s: irq %b after the commit", what, irq));
  end
  words = commits ? 2 + (expected_length[entry] + 3) / 4 : 0;
  take_march_registers(words, commits ? 1 : 0, what);
  if (march_registers[9] !== 8'h00 || march_registers[11] !== 8'h00)
    fail($sformatf("%s: LOST %0d OVERRUNS %0d", what, march_registers[9], march_registers[11]));
  if (commits) begin
    spi_read(ADDR_FIFO_DATA, 4 * words);
    for (int k = 0; k < 4 * words; k++)
      if (spi_data[k] !== 8'h00)
        fail($sformatf("%s: queue byte %0d reads 0x%02h", what, k, spi_data[k]));
    expect_march_registers({what, ", after a queue read"});
  end
  bist_wait_done(400, seen);
  check_bist_result(start, seen, what, cycles);
  expect_march_registers({what, ", after done"});
  march_watch = 1'b0;
  reset_chip();
  expect_every_reset_value($sformatf("after rst_n following a %s", what));
endtask

task automatic run_interrupted();
  logic [7:0] value;
  longint start, start_tick, seen, tick;
  int cycles, words, frames, claims_before;

  // A lead other than the default aims the last two marches off the fourth load, and one of
  // them fails
  if (!$value$plusargs("last_load_lead=%d", last_load_lead))
    last_load_lead = LAST_LOAD_LEAD;
  start_run(20000.0);

  // rst_n alone in mid-reception and in a write burst, with the TAP holding BIST_STATUS and
  // the registers away from their reset values. The next frame starts in the first clk cycle
  // after the release.
  noise_on();
  start_case("short_c");
  wait_reception(150.0, "first frame");
  tap_instruction(IR_BIST_STATUS);
  write_register(ADDR_CONTROL, CONTROL_RX_EN | CONTROL_IRQ_FIFO);
  spi_begin();
  spi_command(1'b1, ADDR_THRESHOLD);
  spi_byte(8'h5C, value);
  spi_byte(8'hA3, value, 3);
  reset_chip("short_c");
  for (int k = 0; k < 2; k++) begin
    spi_byte(8'hFF, value);
    if (value !== 8'h00)
      fail($sformatf("spi_miso 0x%02h in a write burst that rst_n ended", value));
  end
  spi_end();
  expect_every_reset_value("first transfers after rst_n in a write burst");
  tap_data(32, '0);
  if (tap_out[31:0] !== IDCODE_VALUE)
    fail($sformatf("data scan after rst_n alone: 0x%08h, expected IDCODE", tap_out[31:0]));

  // That frame stays queued, and the march starts in mid-reception of the next one
  noise_on();
  collect_case(100.0, 2000.0, 0);
  spi_read(ADDR_FIFO_WORDS_LO, 3);
  words = {spi_data[1][1:0], spi_data[0]};
  frames = spi_data[2];
  if (words == 0 || frames != 1)
    fail($sformatf("frame before the march: FIFO_WORDS %0d FRAMES %0d", words, frames));
  start_case("short_c");
  wait_reception(150.0, "frame before the march");
  bist_start();
  start = tap_update_cycle;
  start_tick = samples_sent / 4 - 1;
  watch_march();
  $display("march started at tick %0d with status[7:0] 0x%02h, %0d queue words and FRAMES %0d", start_tick,
           march_busy, words, frames);
  take_march_registers(words, frames, "in a march");

  // Writes take no effect and queue reads remove nothing
  write_register(ADDR_THRESHOLD, 8'h1E);
  write_register(ADDR_CONTROL, 8'h00);
  for (int k = 0; k < 5; k++)
    spi_data[k] = 8'hFF;
  spi_write(ADDR_FRAMES, 5);
  spi_read(ADDR_FIFO_DATA, 4 * words);
  for (int k = 0; k < 4 * words; k++)
    if (spi_data[k] !== 8'h00)
      fail($sformatf("queue byte %0d reads 0x%02h in a march", k, spi_data[k]));
  expect_march_registers("in a march, after writes and a queue read");
  read_tick(tick);
  if (tick > samples_sent / 4 || tick + 2 < samples_sent / 4)
    fail($sformatf("TICK %0d in a march after %0d samples", tick, samples_sent));
  bist_wait_done(400, seen);
  check_bist_result(start, seen, "march over traffic", cycles);

  // A whole frame sent after done claims no context
  stop_samples();
  noise_on();
  claims_before = claims;
  start_case("short_c");
  finish_case();
  wait_us(200.0);
  if (claims != claims_before)
    fail($sformatf("%0d contexts claimed by a frame sent in a march", claims - claims_before));
  expect_march_registers("after a frame sent in a march");

  // The context busy at the start stays so until the overrun scan releases it, and every word
  // sent was counted
  expect_overrun_release(start_tick, "context busy at the march start");
  stop_samples();
  #(2000.0);
  read_tick(tick);
  if (tick != samples_sent / 4 - 1)
    fail($sformatf("TICK %0d after a march and %0d samples, expected %0d", tick, samples_sent,
                   samples_sent / 4 - 1));

  // rst_n returns the memories; the next frame starts in the first cycle after the release
  march_watch = 1'b0;
  reset_chip("short_c");
  fork
    count_release_to_idle(1'b0);
  join_none
  expect_every_reset_value("after rst_n following a march over traffic");
  noise_on();
  collect_case();
  expect_quiet_end("frame after a march over traffic");
  expect_counters(1, 0, -1, 0, -1, "frame after a march over traffic");
  expect_tick_count("frame after a march over traffic");

  // The same frame again, with the march on the last slot's fourth load and a cycle later
  run_last_slot_march(0, 1'b0);
  run_last_slot_march(1, 1'b1);
endtask
