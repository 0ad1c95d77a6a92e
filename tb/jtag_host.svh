// JTAG HOST
localparam real TCK_HALF_NS = 50.0;            // 10 MHz
localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_BIST_START = 4'b1000;
localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
localparam logic [3:0] IR_BYPASS = 4'b1111;
localparam logic [31:0] IDCODE_VALUE = 32'h65742001;

longint tap_rise_cycle = 0;
longint tap_capture_cycle = 0;
longint tap_update_cycle = 0;
logic [127:0] tap_out;

// One driver process runs every TAP sequence, so the tasks below stay small where they are inlined.
localparam int TAP_STEP = 0;
localparam int TAP_RESET = 1;
localparam int TAP_INSTRUCTION = 2;
localparam int TAP_DATA = 3;
localparam int TAP_HOLD = 4;
localparam int TAP_UPDATE = 5;

int tap_operation = TAP_STEP;
logic tap_mode = 1'b1;
logic [127:0] tap_in = '0;
int tap_length = 0;
logic tap_result = 1'b0;
int tap_requests = 0;
int tap_completions = 0;
event tap_request;
event tap_complete;

// TMS and TDI change after the falling edge; TDO is taken just before the rising edge.
task automatic tap_clock(input logic mode, input logic data);
  tms = mode;
  tdi = data;
  #(TCK_HALF_NS);
  tap_result = tdo;
  tck = 1'b1;
  tap_rise_cycle = cycle();
  #(TCK_HALF_NS);
  tck = 1'b0;
endtask

initial begin : tap_driver
  logic [3:0] captured;
  forever begin
    while (tap_completions == tap_requests)
      @(tap_request);
    case (tap_operation)
      TAP_STEP:
        tap_clock(tap_mode, tap_in[0]);

      // Test-Logic-Reset, then Run-Test/Idle
      TAP_RESET: begin
        repeat (5)
          tap_clock(1'b1, 1'b0);
        tap_clock(1'b0, 1'b0);
      end

      TAP_INSTRUCTION: begin
        tap_clock(1'b1, 1'b0);
        tap_clock(1'b1, 1'b0);
        tap_clock(1'b0, 1'b0);
        tap_clock(1'b0, 1'b0);
        for (int k = 0; k < 4; k++) begin
          tap_clock(k == 3, tap_in[k]);
          captured[k] = tap_result;
        end
        tap_clock(1'b1, 1'b0);
        tap_clock(1'b0, 1'b0);
        if (captured !== 4'b0001)
          fail($sformatf("instruction register captured %b, expected 0001", captured));
      end

      // The edge that leaves Update-DR, at once and with tck low afterwards
      TAP_UPDATE: begin
        tck = 1'b1;
        tap_update_cycle = cycle();
        #(TCK_HALF_NS);
        tck = 1'b0;
        #(TCK_HALF_NS);
      end

      // Data register scan from Run-Test/Idle back to Run-Test/Idle, bit 0 first. A hold stops
      // in Update-DR with tck low, so that the update lands in a clk cycle of the caller's choice.
      default: begin
        tap_out = '0;
        tap_clock(1'b1, 1'b0);
        tap_clock(1'b0, 1'b0);
        tap_clock(1'b0, 1'b0);
        tap_capture_cycle = tap_rise_cycle;
        for (int k = 0; k < tap_length; k++) begin
          tap_clock(k == tap_length - 1, tap_in[k]);
          tap_out[k] = tap_result;
        end
        tap_clock(1'b1, 1'b0);
        if (tap_operation == TAP_HOLD) begin
          tms = 1'b0;
        end else begin
          tap_update_cycle = cycle();
          tap_clock(1'b0, 1'b0);
        end
      end
    endcase
    tap_completions++;
    ->tap_complete;
  end
end

task automatic tap_call(input int operation, input logic mode, input logic [127:0] data, input int length);
  tap_operation = operation;
  tap_mode = mode;
  tap_in = data;
  tap_length = length;
  tap_requests++;
  ->tap_request;
  while (tap_completions != tap_requests)
    @(tap_complete);
endtask

task automatic tap_step(input logic mode, input logic data, output logic out);
  tap_call(TAP_STEP, mode, {127'd0, data}, 1);
  out = tap_result;
endtask

task automatic tap_move(input logic mode);
  tap_call(TAP_STEP, mode, '0, 1);
endtask

task automatic tap_reset();
  tap_call(TAP_RESET, 1'b1, '0, 0);
endtask

task automatic tap_instruction(input logic [3:0] code);
  tap_call(TAP_INSTRUCTION, 1'b0, {124'd0, code}, 4);
endtask

task automatic tap_data(input int length, input logic [127:0] data);
  tap_call(TAP_DATA, 1'b0, data, length);
endtask

task automatic expect_idcode(input string what);
  tap_instruction(IR_IDCODE);
  tap_data(32, '0);
  if (tap_out[31:0] !== IDCODE_VALUE)
    fail($sformatf("%s: IDCODE 0x%08h, expected 0x%08h", what, tap_out[31:0], IDCODE_VALUE));
endtask

// Scan straight from Test-Logic-Reset, where IDCODE is already selected
task automatic expect_idcode_after_reset(input string what);
  tap_move(1'b0);
  tap_data(32, '0);
  if (tap_out[31:0] !== IDCODE_VALUE)
    fail($sformatf("%s: IDCODE 0x%08h after trst_n, expected 0x%08h", what, tap_out[31:0], IDCODE_VALUE));
endtask

task automatic expect_bypass(input logic [3:0] code);
  logic [15:0] pattern;
  pattern = 16'($urandom);
  tap_instruction(code);
  tap_data(16, {112'd0, pattern});
  if (tap_out[15:0] !== {pattern[14:0], 1'b0})
    fail($sformatf("instruction %b: bypass shifted out 0x%04h for 0x%04h", code, tap_out[15:0], pattern));
endtask

// BIST
logic [79:0] bist_status;

task automatic bist_start();
  tap_instruction(IR_BIST_START);
  tap_data(1, 128'd1);
endtask

// BIST_START scanned up to Update-DR; bist_start_update then starts the march at once.
task automatic bist_start_hold();
  tap_instruction(IR_BIST_START);
  tap_call(TAP_HOLD, 1'b0, 128'd1, 1);
endtask

task automatic bist_start_update();
  tap_call(TAP_UPDATE, 1'b0, '0, 0);
endtask

task automatic bist_read(input int length = 80);
  tap_data(length, '0);
  bist_status = tap_out[79:0];
endtask

// Polls done with two-bit scans; returns with the full status of the scan that saw it.
task automatic bist_wait_done(input int limit_polls, output longint seen_cycle);
  int polls;
  polls = 0;
  tap_instruction(IR_BIST_STATUS);
  do begin
    bist_read(2);
    polls++;
  end while (bist_status[0] !== 1'b1 && polls < limit_polls);
  seen_cycle = tap_capture_cycle;
  if (bist_status[0] !== 1'b1)
    fail($sformatf("BIST not done after %0d polls", polls));
  bist_read();
endtask
