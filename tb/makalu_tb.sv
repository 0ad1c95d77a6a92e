`timescale 1ns/1ps

module makalu_tb;

  // PINS
  logic clk;
  logic rst_n;
  logic [7:0] sample_data;
  logic sample_strobe;
  logic sample_iq;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic irq;
  logic [7:0] status;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic test_mode;
  logic scan_en;

  makalu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_data   (sample_data),
    .sample_strobe (sample_strobe),
    .sample_iq     (sample_iq),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .irq           (irq),
    .status        (status),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en)
  );

  // RUN CONTROL
  real period_ns = 8.695;
  string test_name = "";
  int failures = 0;
  int max_failures = 1;
  realtime watchdog_ns = 1.0e6;

  // Failures are printed by one reporter process, which keeps every call site small.
  string failure_messages [$];
  event failure_seen;

  task automatic finish_run();
    while (failure_messages.size() > 0)
      $display("BENCH FAIL: %s (%s)", failure_messages.pop_front(), test_name);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks in %s", failures, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    failure_messages.push_back(message);
    ->failure_seen;
  endtask

  initial begin : reporter
    forever begin
      @(failure_seen);
      while (failure_messages.size() > 0)
        $display("BENCH FAIL: %s (%s, %0.3f us)", failure_messages.pop_front(), test_name, $realtime / 1000.0);
      if (failures >= max_failures)
        finish_run();
    end
  end

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Clock cycles from time, since a counter process on clk would slow every run
  function automatic longint cycle();
    return longint'($realtime / period_ns);
  endfunction

  initial begin : watchdog
    forever begin
      #(20000.0);
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog at %0.1f us in %s", $realtime / 1000.0, test_name);
        $finish;
      end
    end
  end

  // MONITOR STATE
  bit monitors_on = 0;
  logic [7:0] status_previous = 8'h00;
  int claims = 0;                        // rising edges of status[7:0]
  int claims_at_clear = 0;
  int busy_peak = 0;
  longint claim_ticks [$];               // newest complete ring word at each claim
  longint release_ticks [$];             // and at each release
  realtime rise_last = 0.0;
  realtime rise_gap_least = 1.0e9;          // least time between claims of two contexts
  logic [7:0] window_or = 8'h00;
  logic [7:0] window_and = 8'hFF;
  bit crc_watch = 0;                     // IRQ_FIFO clear, LOST and OVERRUNS stay 0
  string crc_watch_what = "";

  `include "sample_source.svh"
  `include "frame_check.svh"
  `include "spi_host.svh"
  `include "jtag_host.svh"

  // PIN MONITORS
  // Event driven, since a check on every clk edge would cost more than the core itself.
  always @(status) begin
    if (monitors_on) begin
      if ($isunknown(status))
        fail("status[7:0] unknown");
      claims += $countones(status & ~status_previous);
      repeat ($countones(status & ~status_previous))
        claim_ticks.push_back(samples_sent / 4 - 1);
      repeat ($countones(status_previous & ~status))
        release_ticks.push_back(samples_sent / 4 - 1);
      if ($countones(status & ~status_previous) > 1)
        rise_gap_least = 0.0;
      else if ((status & ~status_previous) != 8'h00) begin
        if ($realtime - rise_last < rise_gap_least)
          rise_gap_least = $realtime - rise_last;
        rise_last = $realtime;
      end
      if ($countones(status) > busy_peak)
        busy_peak = $countones(status);
      window_or = window_or | status;
      window_and = window_and & status;
    end
    status_previous = status;
  end

  always @(irq)
    if (crc_watch && irq !== 1'b0)
      fail($sformatf("%s: irq %b with IRQ_FIFO clear, where LOST and OVERRUNS stay 0", crc_watch_what, irq));

  // BUSY is fetched during the transfer, so it lies between the AND and the OR of the pins over it.
  task automatic status_window_start();
    window_or = status;
    window_and = status;
  endtask

  task automatic status_window_check(input logic [7:0] busy);
    if ((busy & ~window_or) != 8'h00 || (window_and & ~busy) != 8'h00)
      fail($sformatf("BUSY reads 0x%02h while status[7:0] stayed within 0x%02h to 0x%02h", busy,
                     window_and, window_or));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  task automatic expect_irq(input logic value, input string what);
    wait_cycles(20);
    if (irq !== value)
      fail($sformatf("%s: irq %b, expected %b", what, irq, value));
  endtask

  // RESETS
  // rst_n low for 48 cycles and released on a falling clk edge, so the clk domain leaves reset on
  // the rising edge 1.5 cycles later. With a case named, its first strobe rises just after that
  // edge, in the first cycle out of reset. A burst of noise samples can start at any point instead.
  task automatic reset_chip(input string first_case = "", input int burst = 0, input real strobe_cycles = 1.5);
    realtime release_at;
    rst_n = 1'b0;
    stop_samples();
    drop_expected();
    record_fill = 0;
    samples_sent = 0;
    @(negedge clk);
    release_at = $realtime + 48.0 * period_ns;
    if (first_case != "")
      start_case(first_case, release_at + 1.5 * period_ns + 2.0);
    else if (burst > 0)
      start_burst(burst, release_at + strobe_cycles * period_ns);
    repeat (48) @(negedge clk);
    rst_n = 1'b1;
    claims_at_clear = claims;
    threshold_lowest = THRESHOLD_DEFAULT;
    if (spi_free_at < $realtime + SPI_AFTER_RESET_NS)
      spi_free_at = $realtime + SPI_AFTER_RESET_NS;
  endtask

  task automatic trst_pulse();
    trst_n = 1'b0;
    #(TCK_HALF_NS);
    if (tdo !== 1'b0)
      fail("tdo not 0 while trst_n is low");
    #(TCK_HALF_NS);
    trst_n = 1'b1;
  endtask

  // The simulator resets a flop only on an edge of its reset net, so from a random start a net that
  // is low from time 0 would leave its flops as they started. Test mode routes rst_n to every
  // reset net of the core, so both resets rise and fall there once, before the first clk edge.
  task automatic start_run(input real limit_us);
    watchdog_ns = limit_us * 1000.0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    test_mode = 1'b1;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    #(1.0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(1.0);
    test_mode = 1'b0;
    #(198.0);
    trst_n = 1'b1;
    reset_chip();
    monitors_on = 1'b1;
    tap_reset();
  endtask

  // Contexts started by false detections may hunt for up to 96 chips after the last frame.
  task automatic expect_quiet_end(input string what);
    realtime deadline;
    deadline = $realtime + 3.0e6;
    do begin
      wait_us(20.0);
      service_queue();
    end while ((last_busy != 8'h00 || queue_words != 0) && $realtime < deadline);
    if (last_busy != 8'h00)
      fail($sformatf("%s: BUSY 0x%02h after the drain", what, last_busy));
    if (queue_words != 0)
      fail($sformatf("%s: %0d words left in the queue", what, queue_words));
    expect_all_received(what);
  endtask

  `include "bench_runs.svh"
  `include "interrupted_runs.svh"

  // DISPATCH
  initial begin : main
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("max_failures=%d", max_failures))
      max_failures = 1;
    $display("run %s at %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": run_workload();
      "tmode": run_tmode();
      "resets": run_resets();
      "bist": run_bist();
      "spi": run_spi();
      "errors": run_errors();
      "tolerance": run_tolerance();
      "review": run_review();
      "strong": run_strong();
      "maxlen": run_maxlen();
      "claims": run_claims();
      "interrupted": run_interrupted();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
