--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -37,7 +37,7 @@
   localparam logic [3:0]  IR_IDCODE      = 4'b0001;
   localparam logic [3:0]  IR_BIST_START  = 4'b1000;
   localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE         = 32'h15742001;
+  localparam logic [31:0] IDCODE         = 32'h25742001;
 
   tap_state_t  state;
   tap_state_t  state_next;
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -53,7 +53,7 @@
   localparam logic [6:0] ADDR_SWEEP_HI      = 7'h19;
 
   localparam logic [7:0] CHIP_ID      = 8'h57;
-  localparam logic [7:0] CHIP_VERSION = 8'h01;
+  localparam logic [7:0] CHIP_VERSION = 8'h02;
 
   // BYTE SEQUENCE
   logic        rx_sync;
@@ -265,7 +265,8 @@
   end
 
   // READ MUX
-  assign loss    = (lost_count != 8'd0) | (crc_error_count != 8'd0) | (overrun_count != 8'd0);
+  // CRC errors count false detections too, so they stay out of LOSS and irq
+  assign loss    = (lost_count != 8'd0) | (overrun_count != 8'd0);
   assign filling = (ticks_written < 8'd64);
 
   always_comb begin
