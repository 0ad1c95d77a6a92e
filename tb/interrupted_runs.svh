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

// Registers while the march owns the memories. The receiver keeps taking words and detecting,
// but serves no context, so only the fixed registers, the queue and STATUS are checked exactly.
task automatic expect_march_registers(input logic [7:0] threshold_value, input string what);
  logic [7:0] loss;
  status_window_start();
  spi_read(ADDR_ID, 13);
  status_window_check(spi_data[5]);
  if (spi_data[0] !== 8'h57 || spi_data[1] !== 8'h01 || spi_data[2] !== CONTROL_DEFAULT
      || spi_data[3] !== threshold_value)
    fail($sformatf("%s: ID 0x%02h VERSION 0x%02h CONTROL 0x%02h THRESHOLD 0x%02h", what, spi_data[0],
                   spi_data[1], spi_data[2], spi_data[3]));
  loss = (spi_data[9] != 8'h00 || spi_data[10] != 8'h00 || spi_data[11] != 8'h00) ? STATUS_LOSS : 8'h00;
  if (spi_data[4] !== (STATUS_BIST | loss))
    fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h", what, spi_data[4], STATUS_BIST | loss));
  if (spi_data[6] !== 8'h00 || spi_data[7] !== 8'h00 || spi_data[8] !== 8'h00)
    fail($sformatf("%s: FIFO_WORDS 0x%02h%02h FRAMES %0d with nothing queued", what, spi_data[7], spi_data[6],
                   spi_data[8]));
endtask

task automatic run_interrupted();
  logic [7:0] value;
  longint start, seen, tick;
  int cycles;
  start_run(9000.0);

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

  // A march started in mid-reception, with host transfers while it runs
  wait_reception(150.0, "frame after rst_n");
  bist_start();
  start = tap_update_cycle;
  expect_march_registers(THRESHOLD_DEFAULT, "in a march");
  write_register(ADDR_THRESHOLD, 8'h1E);
  spi_read(ADDR_FIFO_DATA, 8);
  for (int k = 0; k < 8; k++)
    if (spi_data[k] !== 8'h00)
      fail($sformatf("empty queue byte %0d reads 0x%02h in a march", k, spi_data[k]));
  expect_march_registers(8'h1E, "in a march, after a THRESHOLD write and a queue read");
  read_tick(tick);
  if (tick > samples_sent / 4 || tick + 2 < samples_sent / 4)
    fail($sformatf("TICK %0d in a march after %0d samples", tick, samples_sent));
  bist_wait_done(400, seen);
  check_bist_result(start, seen, "march over traffic", cycles);

  // The march keeps the memories until rst_n, and every word sent in it was counted
  expect_march_registers(8'h1E, "after a march, before rst_n");
  stop_samples();
  #(2000.0);
  read_tick(tick);
  if (tick != samples_sent / 4 - 1)
    fail($sformatf("TICK %0d after a march and %0d samples, expected %0d", tick, samples_sent,
                   samples_sent / 4 - 1));

  // rst_n returns the memories; the next frame starts in the first cycle after the release
  reset_chip("short_c");
  expect_every_reset_value("after rst_n following a march over traffic");
  noise_on();
  collect_case();
  expect_quiet_end("frame after a march over traffic");
  expect_counters(1, 0, -1, 0, -1, "frame after a march over traffic");
  expect_tick_count("frame after a march over traffic");
endtask
