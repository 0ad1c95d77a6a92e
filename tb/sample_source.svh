// SAMPLE SOURCE
localparam int SAMPLE_CAPACITY = 32768;
localparam real NOMINAL_WORD_NS = 625.0;
localparam real STROBE_HIGH_NS = 200.0;

logic [16:0] sample_memory [SAMPLE_CAPACITY];
int sample_total;

real word_ns = NOMINAL_WORD_NS;
real jitter_ns = 0.0;
realtime word_due = 0.0;
realtime first_strobe_at = 0.0;      // 0 for the running cadence
longint samples_sent = 0;            // complex samples since rst_n ended
longint case_tick_base = 0;
bit idle_noise = 0;
bit play_abort = 0;
bit player_idle = 1;
int play_count = 0;                  // -1 while play_name waits to be loaded
string play_name = "";
int play_index = 0;
int cases_started = 0;
int burst_left = 0;                  // noise samples still to send as one timed burst

// Plain waits on expressions are re-evaluated at every step of the simulation, so the player
// announces its changes on events instead.
event player_wake;
event player_moved;

task automatic load_samples(input string name);
  string path;
  int handle;
  path = {"tests/cases/", name, ".smp"};
  handle = $fopen(path, "r");
  sample_total = 0;
  if (handle == 0) begin
    fail($sformatf("cannot open %s", path));
    return;
  end
  $fclose(handle);
  for (int k = 0; k < SAMPLE_CAPACITY; k++)
    sample_memory[k] = 17'h10000;
  $readmemh(path, sample_memory);
  sample_total = 0;
  while (sample_total < SAMPLE_CAPACITY && sample_memory[sample_total][16] == 1'b0)
    sample_total++;
  if (sample_total == 0 || sample_total % 4 != 0)
    fail($sformatf("%s holds %0d samples, not a whole number of ticks", path, sample_total));
endtask

// One word: data and sample_iq change 312 ns before the strobe and hold 312 ns after it.
task automatic send_word(input logic [7:0] value, input logic iq);
  real jitter;
  if (word_due < $realtime)
    word_due = $realtime;
  #(word_due - $realtime);
  sample_data = value;
  sample_iq = iq;
  jitter = jitter_ns * (real'($urandom_range(2000)) / 1000.0 - 1.0);
  #(word_ns / 2.0 + jitter);
  sample_strobe = 1'b1;
  #(STROBE_HIGH_NS);
  sample_strobe = 1'b0;
  word_due = word_due + word_ns;
endtask

task automatic send_sample(input logic [7:0] in_phase, input logic [7:0] quadrature);
  send_word(in_phase, 1'b1);
  send_word(quadrature, 1'b0);
  samples_sent++;
  ->player_moved;
endtask

// Noise of a few codes on each rail, far below any detection threshold
task automatic send_noise_sample();
  send_sample(8'($urandom_range(6)) - 8'd3, 8'($urandom_range(6)) - 8'd3);
endtask

initial begin : player
  sample_data = 8'h00;
  sample_iq = 1'b0;
  sample_strobe = 1'b0;
  forever begin
    if (play_count != 0) begin
      player_idle = 1'b0;
      load_samples(play_name);
      load_expected(play_name);
      play_count = sample_total;
      if (first_strobe_at > 0.0) begin
        word_due = first_strobe_at - word_ns / 2.0;
        first_strobe_at = 0.0;
      end
      while (samples_sent % 4 != 0)
        send_noise_sample();
      case_tick_base = samples_sent / 4;
      add_expected(case_tick_base);
      cases_started++;
      ->player_moved;
      for (play_index = 0; play_index < play_count && !play_abort; play_index++)
        send_sample(sample_memory[play_index][15:8], sample_memory[play_index][7:0]);
      play_count = 0;
      ->player_moved;
    end else if (burst_left > 0 && !play_abort) begin
      player_idle = 1'b0;
      if (first_strobe_at > 0.0) begin
        word_due = first_strobe_at - word_ns / 2.0;
        first_strobe_at = 0.0;
      end
      send_noise_sample();
      burst_left--;
    end else if (idle_noise && !play_abort) begin
      player_idle = 1'b0;
      send_noise_sample();
    end else begin
      player_idle = 1'b1;
      ->player_moved;
      @(player_wake);
    end
  end
end

// Start a case; the player adds its frames to the expected table at its first sample.
task automatic start_case(input string name, input realtime strobe_at = 0.0);
  int started;
  while (play_count != 0)
    @(player_moved);
  started = cases_started;
  first_strobe_at = strobe_at;
  play_name = name;
  play_count = -1;
  ->player_wake;
  while (cases_started == started)
    @(player_moved);
endtask

task automatic finish_case();
  while (play_count != 0)
    @(player_moved);
endtask

task automatic noise_on();
  idle_noise = 1'b1;
  ->player_wake;
endtask

// A burst of noise samples whose first strobe rises at strobe_at; returns at once.
task automatic start_burst(input int count, input realtime strobe_at);
  first_strobe_at = strobe_at;
  burst_left = count;
  ->player_wake;
endtask

task automatic stop_samples();
  idle_noise = 1'b0;
  burst_left = 0;
  play_abort = 1'b1;
  while (!player_idle)
    @(player_moved);
  play_abort = 1'b0;
endtask

task automatic wait_samples(input longint count);
  while (samples_sent < count && !player_idle)
    @(player_moved);
  if (samples_sent < count)
    fail($sformatf("the source stopped at sample %0d, before sample %0d", samples_sent, count));
endtask

// Sample position of the running case, for timed host actions
task automatic wait_case_sample(input int index);
  while (play_count != 0 && play_index < index)
    @(player_moved);
endtask
