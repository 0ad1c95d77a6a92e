--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -21,7 +21,43 @@
 
 task automatic expect_loss_irq(input string what);
   read_counters();
-  expect_irq(count_lost != 0 || count_crc != 0 || count_overruns != 0, what);
+  expect_irq(count_lost != 0 || count_overruns != 0, what);
+endtask
+
+// CRC ERRORS WITHOUT LOSS
+// With IRQ_FIFO clear irq follows LOSS alone. From the CONTROL write to the closing check every
+// change of irq and every STATUS that the host agent polls is watched.
+task automatic watch_crc_errors(input string what);
+  write_register(ADDR_CONTROL, CONTROL_RX_EN | CONTROL_IRQ_LOSS);
+  crc_watch_what = what;
+  crc_watch = 1'b1;
+endtask
+
+task automatic expect_crc_without_loss(input int least, input string what);
+  logic [7:0] value;
+  read_counters();
+  if (count_crc < least || count_lost != 0 || count_overruns != 0)
+    fail($sformatf("%s: CRC_ERRORS %0d LOST %0d OVERRUNS %0d, expected at least %0d, 0 and 0", what, count_crc,
+                   count_lost, count_overruns, least));
+  read_register(ADDR_STATUS, value);
+  if (value[1] !== 1'b0)
+    fail($sformatf("%s: STATUS 0x%02h with CRC_ERRORS %0d alone, LOSS set", what, value, count_crc));
+  expect_irq(1'b0, $sformatf("%s: CRC_ERRORS %0d alone, IRQ_LOSS set", what, count_crc));
+  crc_watch = 1'b0;
+  write_register(ADDR_CONTROL, CONTROL_DEFAULT);
+endtask
+
+// LOSS from LOST or OVERRUNS with the queue empty. control has IRQ_LOSS set and IRQ_FIFO clear.
+task automatic expect_loss_set(input logic [7:0] control, input string what);
+  logic [7:0] value;
+  read_register(ADDR_STATUS, value);
+  if (value !== STATUS_LOSS)
+    fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h", what, value, STATUS_LOSS));
+  expect_irq(1'b1, {what, ", IRQ_LOSS set"});
+  write_register(ADDR_CONTROL, control & ~CONTROL_IRQ_LOSS);
+  expect_irq(1'b0, {what, ", IRQ_LOSS clear"});
+  write_register(ADDR_CONTROL, control);
+  expect_irq(1'b1, {what, ", IRQ_LOSS set again"});
 endtask
 
 // No context may be claimed before the case's first burst is on air.
@@ -78,6 +114,7 @@
   realtime to_ns;
   noise_on();
   start_case("full_load");
+  watch_crc_errors("full load");
   wait_case_sample(4 * (FULL_LOAD_FIRST_TICK + 2));
   from_ns = $realtime;
   load_busy_least = $countones(status);
@@ -98,6 +135,7 @@
   expect_counters(1, 0, -1, 0, -1, "full load");
   if (count_crc < 7)
     fail($sformatf("full load: CRC_ERRORS %0d, the blocks of the seven cut frames must all fail", count_crc));
+  expect_crc_without_loss(7, "full load");
 endtask
 
 task automatic run_workload();
@@ -149,7 +187,7 @@
   // First cycle after rst_n: a sample word, and an SPI transfer 100 ns after
   reset_chip("short_c");
   spi_read(ADDR_ID, 2);
-  if (spi_data[0] !== 8'h57 || spi_data[1] !== 8'h01)
+  if (spi_data[0] !== 8'h57 || spi_data[1] !== CHIP_VERSION)
     fail($sformatf("first transfer after rst_n read 0x%02h 0x%02h", spi_data[0], spi_data[1]));
   entry = expected_count - 1;
 
@@ -197,7 +235,7 @@
   end
   spi_end();
   spi_read(ADDR_ID, 9);
-  if (spi_data[0] !== 8'h57 || spi_data[1] !== 8'h01 || spi_data[2] !== CONTROL_DEFAULT
+  if (spi_data[0] !== 8'h57 || spi_data[1] !== CHIP_VERSION || spi_data[2] !== CONTROL_DEFAULT
       || spi_data[3] !== THRESHOLD_DEFAULT || spi_data[4] !== STATUS_FILLING || spi_data[5] !== 8'h00
       || spi_data[6] !== 8'h00 || spi_data[7] !== 8'h00 || spi_data[8] !== 8'h00)
     fail($sformatf("registers after rst_n in a burst: %02h %02h %02h %02h %02h %02h %02h %02h %02h",
@@ -232,7 +270,7 @@
   spi_byte(8'h00, value, 3);
   spi_end();
   spi_read(ADDR_ID, 4);
-  if ({spi_data[0], spi_data[1], spi_data[2], spi_data[3]} !== {8'h57, 8'h01, CONTROL_DEFAULT, THRESHOLD_DEFAULT})
+  if ({spi_data[0], spi_data[1], spi_data[2], spi_data[3]} !== {8'h57, CHIP_VERSION, CONTROL_DEFAULT, THRESHOLD_DEFAULT})
     fail("read after a transfer cut in a byte");
   spi_begin();
   spi_byte({1'b1, ADDR_THRESHOLD}, value, 4);
@@ -379,7 +417,7 @@
 function automatic logic [7:0] reset_value(input logic [6:0] address);
   case (address)
     ADDR_ID: return 8'h57;
-    ADDR_VERSION: return 8'h01;
+    ADDR_VERSION: return CHIP_VERSION;
     ADDR_CONTROL: return CONTROL_DEFAULT;
     ADDR_THRESHOLD: return THRESHOLD_DEFAULT;
     ADDR_STATUS: return STATUS_FILLING;
@@ -410,9 +448,9 @@
 
   // The address wraps from 0x7F to 0x00
   spi_read(7'h7F, 3, 8'hFF);
-  if (spi_data[0] !== 8'h00 || spi_data[1] !== 8'h57 || spi_data[2] !== 8'h01)
-    fail($sformatf("burst from 0x7F reads 0x%02h 0x%02h 0x%02h, expected 0x00 0x57 0x01", spi_data[0],
-                   spi_data[1], spi_data[2]));
+  if (spi_data[0] !== 8'h00 || spi_data[1] !== 8'h57 || spi_data[2] !== CHIP_VERSION)
+    fail($sformatf("burst from 0x7F reads 0x%02h 0x%02h 0x%02h, expected 0x00 0x57 0x%02h", spi_data[0],
+                   spi_data[1], spi_data[2], CHIP_VERSION));
 
   // Writes, bursts and read-only addresses; CONTROL bits 7:4 read 0
   write_register(ADDR_CONTROL, 8'hF5);
@@ -519,36 +557,35 @@
 // ERRORS
 task automatic run_errors();
   logic [7:0] value;
-  logic [7:0] lost;
+  logic [7:0] overruns;
+  logic [7:0] no_sync;
+  logic [7:0] control;
   start_run(14000.0);
 
-  // An invalid 3-of-6 code word and a failed CRC: counted, nothing queued, irq on the loss
-  receive_case("coding");
+  // An invalid 3-of-6 code word and a failed CRC: counted and nothing queued, with LOSS and
+  // irq low throughout
+  noise_on();
+  start_case("coding");
+  watch_crc_errors("coding");
+  collect_case();
   expect_quiet_end("coding");
   expect_counters(0, 0, -1, 0, -1, "coding");
   if (count_crc < 2)
     fail($sformatf("CRC_ERRORS %0d after a bad 3-of-6 code word and a failed CRC", count_crc));
   read_register(ADDR_STATUS, value);
-  if (value !== STATUS_LOSS)
-    fail($sformatf("STATUS 0x%02h after CRC errors, expected 0x%02h", value, STATUS_LOSS));
-  expect_irq(1'b1, "loss, IRQ_LOSS set");
-  write_register(ADDR_CONTROL, 8'h03);
-  expect_irq(1'b0, "loss, IRQ_LOSS clear");
-  write_register(ADDR_CONTROL, CONTROL_DEFAULT);
-  expect_irq(1'b1, "loss, IRQ_LOSS set again");
+  if (value !== 8'h00)
+    fail($sformatf("STATUS 0x%02h after CRC errors alone, expected 0x00", value));
+  expect_crc_without_loss(2, "coding");
   clear_counters();
-  read_register(ADDR_STATUS, value);
-  if (value[1] !== 1'b0)
-    fail($sformatf("STATUS 0x%02h after the counters were cleared", value));
-  expect_irq(1'b0, "no loss left");
 
   // PAUSE from rst_n: four stub pairs claim the contexts lowest first and a ninth stub is lost.
   // Pairs lie 19 bins and 128 ticks apart, so every stub claims its own context. THRESHOLD 0x60
   // keeps each stub to detections in its own bin.
   reset_chip();
+  control = CONTROL_RX_EN | CONTROL_IRQ_LOSS | CONTROL_PAUSE;
   write_register(ADDR_THRESHOLD, 8'h60);
-  write_register(ADDR_CONTROL, CONTROL_DEFAULT | CONTROL_PAUSE);
-  expect_register(ADDR_CONTROL, CONTROL_DEFAULT | CONTROL_PAUSE, "CONTROL with PAUSE");
+  write_register(ADDR_CONTROL, control);
+  expect_register(ADDR_CONTROL, control, "CONTROL with PAUSE");
   start_case("pause_head");
   noise_on();
   expect_busy_at(97, 8'h03, 0, "first stub pair under PAUSE");
@@ -556,10 +593,11 @@
   expect_busy_at(353, 8'h3F, 0, "third stub pair under PAUSE");
   expect_busy_at(481, 8'hFF, 0, "fourth stub pair under PAUSE");
   expect_busy_at(609, 8'hFF, -1, "ninth stub with every context busy");
-  if (count_overruns != 0 || count_frames != 0)
+  if (count_overruns != 0 || count_frames != 0 || count_crc != 0)
     fail("a context finished while PAUSE was set");
   if (claims - claims_at_clear != 8)
     fail($sformatf("%0d claims under PAUSE, expected 8", claims - claims_at_clear));
+  expect_loss_set(control, "LOST alone");
 
   // LOST saturates. At THRESHOLD 1 noise is detected in most bins of every sweep, and with
   // every context busy and no tag window left open each detection is lost.
@@ -584,7 +622,8 @@
   finish_case();
   start_case("pause_tail");
   noise_on();
-  write_register(ADDR_CONTROL, CONTROL_DEFAULT);
+  control = CONTROL_RX_EN | CONTROL_IRQ_LOSS;
+  write_register(ADDR_CONTROL, control);
   collect_case();
   expect_quiet_end("pause");
   read_counters();
@@ -592,15 +631,25 @@
     fail($sformatf("OVERRUNS %0d, expected 2 (the first stub pair alone was 1008 words behind)", count_overruns));
   expect_irq(1'b1, "LOST and OVERRUNS set");
 
-  // Each counter is cleared by its own write alone; no context is busy to move them meanwhile
-  lost = count_lost;
+  // Each counter is cleared by its own write alone; no context is busy to move them meanwhile.
+  // OVERRUNS alone keeps LOSS set.
+  overruns = count_overruns;
+  write_register(ADDR_LOST, 8'hC3);
+  read_counters();
+  if (count_lost != 0 || count_overruns != overruns)
+    fail($sformatf("after a write to LOST: LOST %0d OVERRUNS %0d, expected 0 and %0d", count_lost,
+                   count_overruns, overruns));
+  expect_loss_set(control, "OVERRUNS alone");
+  no_sync = count_no_sync;
   write_register(ADDR_OVERRUNS, 8'h3C);
   read_counters();
-  if (count_overruns != 0 || count_lost != lost)
-    fail($sformatf("after a write to OVERRUNS: OVERRUNS %0d LOST %0d, expected 0 and %0d", count_overruns,
-                   count_lost, lost));
-  write_register(ADDR_LOST, 8'hC3);
-  expect_register(ADDR_LOST, 8'h00, "LOST after a write");
+  if (count_overruns != 0 || count_no_sync != no_sync)
+    fail($sformatf("after a write to OVERRUNS: OVERRUNS %0d NO_SYNC %0d, expected 0 and %0d", count_overruns,
+                   count_no_sync, no_sync));
+  read_register(ADDR_STATUS, value);
+  if (value !== 8'h00)
+    fail($sformatf("STATUS 0x%02h with LOST and OVERRUNS cleared, CRC_ERRORS %0d", value, count_crc));
+  expect_irq(1'b0, "LOST and OVERRUNS cleared");
   write_register(ADDR_THRESHOLD, THRESHOLD_DEFAULT);
 endtask
 
@@ -689,9 +738,13 @@
   int count;
   bit first;
   start_run(11000.0);
-  receive_case("strong_shift");
+  noise_on();
+  start_case("strong_shift");
+  watch_crc_errors("strong");
+  collect_case();
   expect_quiet_end("strong");
   expect_counters(4, 0, -1, 0, -1, "strong");
+  expect_crc_without_loss(1, "strong");
 
   // R13: a strong frame's shifted and exact matches, from 80 ticks before its arrival to 40
   // after it, claim one context. A context that its tail claims after the commit is not counted.
--- a/tb/interrupted_runs.svh
+++ b/tb/interrupted_runs.svh
@@ -58,11 +58,11 @@
   spi_read(ADDR_ID, 13);
   for (int k = 0; k < 13; k++)
     march_registers[k] = spi_data[k];
-  if (spi_data[0] !== 8'h57 || spi_data[1] !== 8'h01 || spi_data[2] !== CONTROL_DEFAULT
+  if (spi_data[0] !== 8'h57 || spi_data[1] !== CHIP_VERSION || spi_data[2] !== CONTROL_DEFAULT
       || spi_data[3] !== THRESHOLD_DEFAULT)
     fail($sformatf("%s: ID 0x%02h VERSION 0x%02h CONTROL 0x%02h THRESHOLD 0x%02h", what, spi_data[0],
                    spi_data[1], spi_data[2], spi_data[3]));
-  loss = (spi_data[9] != 8'h00 || spi_data[10] != 8'h00 || spi_data[11] != 8'h00) ? STATUS_LOSS : 8'h00;
+  loss = (spi_data[9] != 8'h00 || spi_data[11] != 8'h00) ? STATUS_LOSS : 8'h00;
   not_empty = (words != 0) ? STATUS_NOT_EMPTY : 8'h00;
   march_irq = (words != 0 || loss != 8'h00);
   if (spi_data[4] !== (STATUS_BIST | not_empty | loss))
--- a/tb/jtag_host.svh
+++ b/tb/jtag_host.svh
@@ -4,7 +4,7 @@
 localparam logic [3:0] IR_BIST_START = 4'b1000;
 localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
 localparam logic [3:0] IR_BYPASS = 4'b1111;
-localparam logic [31:0] IDCODE_VALUE = 32'h15742001;
+localparam logic [31:0] IDCODE_VALUE = 32'h25742001;
 
 longint tap_rise_cycle = 0;
 longint tap_capture_cycle = 0;
--- a/tb/makalu_tb.sv
+++ b/tb/makalu_tb.sv
@@ -113,6 +113,8 @@
   realtime rise_gap_least = 1.0e9;          // least time between claims of two contexts
   logic [7:0] window_or = 8'h00;
   logic [7:0] window_and = 8'hFF;
+  bit crc_watch = 0;                     // IRQ_FIFO clear, LOST and OVERRUNS stay 0
+  string crc_watch_what = "";
 
   `include "sample_source.svh"
   `include "frame_check.svh"
@@ -143,6 +145,10 @@
     status_previous = status;
   end
 
+  always @(irq)
+    if (crc_watch && irq !== 1'b0)
+      fail($sformatf("%s: irq %b with IRQ_FIFO clear, where LOST and OVERRUNS stay 0", crc_watch_what, irq));
+
   // BUSY is fetched during the transfer, so it lies between the AND and the OR of the pins over it.
   task automatic status_window_start();
     window_or = status;
--- a/tb/spi_host.svh
+++ b/tb/spi_host.svh
@@ -28,6 +28,7 @@
 localparam logic [7:0] CONTROL_PAUSE = 8'h08;
 localparam logic [7:0] CONTROL_DEFAULT = 8'h07;
 localparam logic [7:0] THRESHOLD_DEFAULT = 8'h20;
+localparam logic [7:0] CHIP_VERSION = 8'h02;
 
 localparam logic [7:0] STATUS_NOT_EMPTY = 8'h01;
 localparam logic [7:0] STATUS_LOSS = 8'h02;
@@ -275,6 +276,9 @@
     fail("STATUS shows a non-empty queue but FIFO_WORDS is 0");
   if (last_status[7:4] != 4'd0)
     fail($sformatf("STATUS reads 0x%02h, bits 7:4 set", last_status));
+  if (crc_watch && last_status[1])
+    fail($sformatf("%s: STATUS reads 0x%02h, LOSS set where LOST and OVERRUNS stay 0", crc_watch_what,
+                   last_status));
   if (drain && queue_words > 0) begin
     bytes = 4 * queue_words;
     spi_read(ADDR_FIFO_DATA, bytes);
