// EXPECTED FRAMES
localparam int EXPECTED_CAPACITY = 128;
localparam int RECORD_WORDS = 72;
localparam int PAYLOAD_WORDS = 64;
localparam int EXPECTED_FILE_WORDS = 1 + RECORD_WORDS * EXPECTED_CAPACITY;
localparam real BIN_HZ = 4003.90625;
localparam real BIN_MIDDLE = 11.5;              // bin k is centred on (k - 11.5) x BIN_HZ
localparam real OFFSET_UNIT_HZ = 48.828125;

logic [31:0] expected_file [EXPECTED_FILE_WORDS];
int expected_file_frames = 0;
string expected_file_case;

int expected_count = 0;
logic [31:0] expected_header [EXPECTED_CAPACITY];
logic [31:0] expected_mask [EXPECTED_CAPACITY];
longint expected_tick [EXPECTED_CAPACITY];
int expected_tick_tolerance [EXPECTED_CAPACITY];
int expected_length [EXPECTED_CAPACITY];
int expected_bin [EXPECTED_CAPACITY];
int expected_bin_tolerance [EXPECTED_CAPACITY];
int expected_carrier_hz [EXPECTED_CAPACITY];
logic [31:0] expected_payload [EXPECTED_CAPACITY * PAYLOAD_WORDS];
string expected_case [EXPECTED_CAPACITY];
int expected_index [EXPECTED_CAPACITY];        // record number in its case file
bit expected_found [EXPECTED_CAPACITY];
bit expected_dropped [EXPECTED_CAPACITY];       // discarded by a reset before it was read
longint expected_tick_error [EXPECTED_CAPACITY];

// The carrier loop moves the fine offset one 12.2 Hz step a chip, so a frame of 256 bytes
// leaves it some 2,000 chips to settle on the carrier.
real offset_tolerance_hz = 500.0;

bit check_offset = 0;                           // header offset against the true carrier
bit check_level = 0;                            // header level against the case file's least level
bit exact_header = 0;                           // bin and offset equal to the case file's header
logic [7:0] threshold_lowest = 8'h20;

task automatic load_expected(input string name);
  string path;
  int handle;
  path = {"tests/cases/", name, ".exp"};
  handle = $fopen(path, "r");
  if (handle == 0) begin
    fail($sformatf("cannot open %s", path));
    expected_file_frames = 0;
    return;
  end
  $fclose(handle);
  for (int k = 0; k < EXPECTED_FILE_WORDS; k++)
    expected_file[k] = 'x;
  $readmemh(path, expected_file);
  expected_file_frames = expected_file[0];
  if ($isunknown(expected_file[0]) || expected_file_frames > EXPECTED_CAPACITY)
    fail($sformatf("%s: bad frame count", path));
  else if ($isunknown(expected_file[RECORD_WORDS * expected_file_frames]))
    fail($sformatf("%s: fewer words than %0d records", path, expected_file_frames));
  expected_file_case = name;
endtask

task automatic add_expected(input longint tick_base);
  int base;
  int entry;
  for (int frame = 0; frame < expected_file_frames; frame++) begin
    if (expected_count >= EXPECTED_CAPACITY) begin
      fail("expected table full");
      return;
    end
    base = 1 + RECORD_WORDS * frame;
    entry = expected_count;
    expected_header[entry] = expected_file[base];
    expected_mask[entry] = expected_file[base + 1];
    expected_tick[entry] = tick_base + longint'(expected_file[base + 2]);
    expected_tick_tolerance[entry] = expected_file[base + 3];
    expected_length[entry] = expected_file[base + 4];
    expected_bin[entry] = expected_file[base + 5];
    expected_bin_tolerance[entry] = expected_file[base + 6];
    expected_carrier_hz[entry] = expected_file[base + 7];
    for (int k = 0; k < PAYLOAD_WORDS; k++)
      expected_payload[entry * PAYLOAD_WORDS + k] = expected_file[base + 8 + k];
    expected_case[entry] = expected_file_case;
    expected_index[entry] = frame;
    expected_found[entry] = 1'b0;
    expected_dropped[entry] = 1'b0;
    expected_count++;
  end
endtask

// Frames still waiting when rst_n discards them
task automatic drop_expected();
  for (int entry = 0; entry < expected_count; entry++)
    if (!expected_found[entry])
      expected_dropped[entry] = 1'b1;
endtask

function automatic int frames_missing(input int first = 0);
  int missing;
  missing = 0;
  for (int entry = first; entry < expected_count; entry++)
    if (!expected_found[entry] && !expected_dropped[entry])
      missing++;
  return missing;
endfunction

task automatic expect_all_received(input string what);
  for (int entry = 0; entry < expected_count; entry++)
    if (!expected_found[entry] && !expected_dropped[entry])
      fail($sformatf("%s: frame %0d of %s (length %0d, tick %0d) not received", what,
                     expected_index[entry], expected_case[entry], expected_length[entry],
                     expected_tick[entry]));
endtask

// RECORD PARSER
logic [7:0] record_bytes [4 * (2 + PAYLOAD_WORDS)];
int record_fill = 0;
int record_length = 0;
int records_received = 0;

task automatic parse_byte(input logic [7:0] value);
  int words;
  record_bytes[record_fill] = value;
  record_fill++;
  if (record_fill == 8) begin
    record_length = {record_bytes[1][0], record_bytes[0]};
    if (record_length < 1 || record_length > 256) begin
      fail($sformatf("record header 0x%02h%02h%02h%02h has length %0d", record_bytes[3], record_bytes[2],
                     record_bytes[1], record_bytes[0], record_length));
      record_length = 256;
    end
  end
  if (record_fill >= 8) begin
    words = 2 + (record_length + 3) / 4;
    if (record_fill == 4 * words) begin
      check_record(words);
      record_fill = 0;
    end
  end
endtask

function automatic logic [31:0] record_word(input int index);
  return {record_bytes[4 * index + 3], record_bytes[4 * index + 2], record_bytes[4 * index + 1],
          record_bytes[4 * index]};
endfunction

function automatic int level_floor();
  int bits;
  bits = 0;
  while ((32'd1 << (bits + 1)) <= int'(threshold_lowest) + 1)
    bits++;
  return 8 * bits;
endfunction

task automatic check_record(input int words);
  logic [31:0] header;
  longint tick;
  int length, mode, bin, level, best, bin_error;
  longint tick_error, best_error;
  bit same;
  real offset_hz, true_hz;
  logic signed [7:0] offset;

  header = record_word(0);
  tick = record_word(1);
  length = header[8:0];
  mode = header[10:9];
  bin = header[15:11];
  offset = header[23:16];
  level = header[31:24];
  $display("record %0d: length %0d mode %0d bin %0d offset %0d level %0d tick %0d", records_received,
           length, mode, bin, offset, level, tick);
  if (mode == 3)
    fail($sformatf("record %0d: mode 3", records_received));
  if (level < level_floor())
    fail($sformatf("record %0d: level %0d below %0d, the least a detection at THRESHOLD 0x%02h gives",
                   records_received, level, level_floor(), threshold_lowest));

  // Same length, mode and bytes; of several copies, the nearest in time
  best = -1;
  best_error = 0;
  for (int entry = 0; entry < expected_count; entry++) begin
    if (expected_found[entry] || expected_dropped[entry])
      continue;
    if ((header & expected_mask[entry]) != (expected_header[entry] & expected_mask[entry]))
      continue;
    same = 1'b1;
    for (int k = 0; k < words - 2; k++)
      if (record_word(2 + k) != expected_payload[entry * PAYLOAD_WORDS + k])
        same = 1'b0;
    if (!same)
      continue;
    tick_error = tick - expected_tick[entry];
    if (best < 0 || (tick_error < 0 ? -tick_error : tick_error) < (best_error < 0 ? -best_error : best_error)) begin
      best = entry;
      best_error = tick_error;
    end
  end

  if (best < 0) begin
    fail($sformatf("record %0d matches no expected frame: header 0x%08h tick %0d first word 0x%08h",
                   records_received, header, tick, record_word(2)));
  end else begin
    bin_error = bin - expected_bin[best];
    if ((bin_error < 0 ? -bin_error : bin_error) > expected_bin_tolerance[best])
      fail($sformatf("record %0d (%s frame %0d): bin %0d, expected %0d +- %0d", records_received,
                     expected_case[best], expected_index[best], bin, expected_bin[best],
                     expected_bin_tolerance[best]));
    // The demodulator's arithmetic is specified bit for bit, so a case file whose header comes
    // from the reference model fixes the bin and offset exactly.
    if (exact_header && header[23:11] != expected_header[best][23:11])
      fail($sformatf("record %0d (frame %0d of %s): bin %0d offset %0d, the model gives bin %0d offset %0d",
                     records_received, expected_index[best], expected_case[best], bin, offset,
                     expected_header[best][15:11], $signed(expected_header[best][23:16])));
    if ((best_error < 0 ? -best_error : best_error) > expected_tick_tolerance[best])
      fail($sformatf("record %0d (%s frame %0d): tick %0d, expected %0d +- %0d", records_received,
                     expected_case[best], expected_index[best], tick, expected_tick[best],
                     expected_tick_tolerance[best]));
    if (check_offset) begin
      offset_hz = (real'(bin) - BIN_MIDDLE) * BIN_HZ + real'(offset) * OFFSET_UNIT_HZ;
      true_hz = real'(expected_carrier_hz[best]);
      if (offset_hz - true_hz > offset_tolerance_hz || true_hz - offset_hz > offset_tolerance_hz)
        fail($sformatf("record %0d (%s frame %0d): bin and offset give %.0f Hz, the carrier is at %.0f Hz %s",
                       records_received, expected_case[best], expected_index[best], offset_hz, true_hz,
                       $sformatf("(allowed %.0f Hz)", offset_tolerance_hz)));
    end
    if (check_level && level < int'(expected_header[best][31:24]))
      fail($sformatf("record %0d (%s frame %0d): level %0d, below %0d, the least of its own detections",
                     records_received, expected_case[best], expected_index[best], level,
                     expected_header[best][31:24]));
    expected_found[best] = 1'b1;
    expected_tick_error[best] = best_error;
  end
  records_received++;
endtask
