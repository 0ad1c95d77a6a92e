Test plan
=========

The top-level testbench makalu_tb drives the pad-ring top makalu through its
pins only. It is written from the interface note and the plan, not from the
RTL, and every run checks what it exercises and ends with BENCH PASS or BENCH
FAIL. The sign-off command builds it with Verilator and runs it once for each
entry below, from the repository root, with +period_ns added last.

Bench
-----

The bench has four agents, each a single process that the runs call:

- The sample source plays a case file at 1.6 Mwords/s, I word then Q word,
  with data held 312 ns on each side of the strobe. The word period and a
  strobe jitter can be set for the off-nominal runs. Between cases it sends
  noise of a few codes. It can place the first strobe of a case in the first
  clk cycle after rst_n, or start a burst of noise samples at any point of
  the release.
- The SPI host runs mode 0 at 20 MHz. It takes spi_miso on the rising edge
  after the one that launched it, so the bits of a read byte are taken on the
  same edges that carry the host's own byte. It checks that spi_miso is 0
  before every transfer, during the command byte, during the dummy byte and
  during the data bytes of a write.
- The JTAG master runs at 10 MHz, changes TMS and TDI after the falling edge
  of tck and takes TDO before the rising edge. Every instruction scan checks
  the captured 0001.
- The host agent polls STATUS, BUSY and FIFO_WORDS in one burst, reads the
  whole queue in one burst and parses the records.

A record is matched to an expected frame by length, mode and stored bytes,
in any order. Of identical frames, the one nearest in time is taken. The bin
and the arrival tick must then lie within the tolerances that the case file
gives, and the level must be at least the least value that a detection at the
lowest THRESHOLD of the run can give. The case file takes the bin, tick and
level from the reference model and also gives the true carrier offset. A record that matches nothing, a frame
that never arrives and a frame that arrives twice all fail. Each BUSY read is
checked against status[7:0] over the same transfer, and the tick counter is
checked exactly against the number of words sent whenever the source stops.

In the workload run the header's bin and offset (bits 23:11) must equal the
case file's header exactly. The plan specifies the demodulator's arithmetic
bit for bit (Demodulator, Arithmetic), so the reference model's bin and
offset allow no tolerance. Both cases of the run take their headers from the
model, and each case starts at the first sample after rst_n, where the model
starts its count of the channelizer phase.

Every run begins with rst_n and trst_n high in test mode, drops both before
the first clk edge and then leaves test mode. Verilator applies an
asynchronous reset only on an edge of its net, so a derived reset net that
is low from time 0 (the SPI domain's, for example) would otherwise keep a
random start. A watchdog ends every run that overruns its time, and the
first failed check ends the run. The bench reaches nothing inside the design, overrides no
parameter and writes no file.

Runs
----

===========  ==============================================  ==============================  ==========
run          main checks                                     cases                           covers
===========  ==============================================  ==============================  ==========
workload     eight contexts busy, chained frames received    full_load, workload             throughput, power
tmode        T mode with two blocks at the nominal rate,     tmode, short_t, short_c,        R8
             word rate 100 ppm fast and slow, jitter, T      tmode_rate
             mode at 90 to 110% of the chip rate
resets       each reset alone, first access after each       short_c                         R11, R12
bist         march through the TAP, rst_n after it           short_c                         R10, R11
spi          registers, snapshots, queue bursts, irq         spi_pair
errors       coding and CRC errors, claims, LOST, overrun    coding, pause_head, pause_tail  R11
review       C frames with seven contexts busy, two claims   r1_a_*, r1_b_*, r2, c_header    R1, R2
strong       strong frame at sub-chip shifts                 strong_shift                    R13, R15
maxlen       every header field of a 256-byte frame          maxlen                          R4
claims       bin, carrier and level of frames in claimed     follow_*, chain_*,
             contexts, release of a stale context, frames    false_claim, side_preamble,
             after cut frames and under PAUSE                stale_preamble, full_tone_*,
                                                             after_cut*, pause_sync,
                                                             pause_preamble, full_tmode_13,
                                                             pause_side, pause_retry,
                                                             pause_stale, full_tmode_stale,
                                                             pause_noise, full_tmode_wrap,
                                                             full_tmode_first,
                                                             full_tmode_long, late_claim,
                                                             narrow_top
interrupted  rst_n alone, three marches, random start        short_c
tolerance    80 and 40 kHz deviation (listed miss, outside   tmode_deviation, tmode_edge,    R23, R25
             the sign-off bench)                             tmode_carrier,
                                                             tmode_wide_stale,
                                                             tmode_slow_top
===========  ==============================================  ==============================  ==========

Every run checks the records it receives, FRAMES, and LOST and OVERRUNS
where they must stay 0. CRC_ERRORS and NO_SYNC are not required to be 0,
because contexts that false detections start end in them. In detail:

- workload first plays full_load, the full-load workload for power. From
  the end of tick 1121 to the end of tick 1383 of the case every context
  must stay busy on status[7:0]. The run prints the window's start and end
  (FIGURE full_load_from_ns and full_load_to_ns) and the fewest contexts
  busy in it (FIGURE full_load_busy_least), which must be 8. The whole
  frame must be received, LOST and OVERRUNS must stay 0, and CRC_ERRORS must
  reach at least 7, one for each cut frame whose context the demodulator
  served to the end of its block. After rst_n the run plays eight frames of
  mixed modes and the shortest lengths, at offsets 12 kHz apart, each
  starting in the postamble of the one before. All must be received with
  LOST 0. It prints FIGURE frames_lost, the expected frames not received,
  and FIGURE sweep_cycles from the SWEEP registers, which must stay under
  572.
- resets starts a frame with its first strobe in the first clk cycle after
  rst_n and reads ID 100 ns after rst_n. It pulses trst_n in a data scan and
  in an instruction scan and reads IDCODE from the next tck edge. It pulses
  rst_n in a FIFO burst, where the rest of the transfer must read 0 and the
  next one every reset value, and in mid-reception, after which the same
  frame is sent again from the first cycle. It raises spi_cs_n in a read, in
  a command byte and in a write burst, with samples running. Last, two
  bursts of twelve complex samples check the release to the cycle. rst_n
  rises on a falling clk edge, so the clk domain leaves reset on the rising
  edge 1.5 cycles later. A first strobe half a cycle before that edge must
  be ignored, with the Q word after it, so TICK reads 1. A first strobe half
  a cycle after it must be taken, so TICK reads 2.
- bist reads IDCODE and bypass on 1111 and on unused codes, and runs two
  passes, the first with a second start and a trst_n pulse in it. Each pass
  must end with done, no fail flag and all addresses 0, and its cycle count
  must be 5,125 and lie within the TAP polling time of the bench's own count
  from the Update-DR of BIST_START to the capture that saw done. The first
  pass prints FIGURE bist_cycles. STATUS bit 2 is checked in the march, after
  it and after rst_n. rst_n with BIST_STATUS loaded must leave IDCODE for the
  next data scan. After rst_n no context may be claimed before the frame is
  on air, and the frame must be received. A third pass is stopped by rst_n.
- spi reads every address after rst_n, a burst that wraps from 0x7F to
  0x00, writes single bytes and bursts, and writes to read-only and unused
  addresses. CONTROL written with 0xF5 must read 0x05. It checks the fill bit
  of STATUS, the TICK and SWEEP snapshots, irq under IRQ_FIFO and IRQ_LOSS, a
  FIFO burst cut in its sixth byte (five bytes removed), a burst across the
  record boundary and reads of the empty queue. FRAMES must keep its count
  through writes to CONTROL, LOST and NO_SYNC and clear on its own write.
- errors checks that an invalid 3-of-6 code word and a failed CRC are
  counted, queue nothing, set LOSS and raise irq until cleared. After rst_n,
  with PAUSE set, four stub pairs must claim the contexts lowest first, so
  BUSY reads 0x03, 0x0F, 0x3F and 0xFF after them with LOST still 0. A ninth
  stub must count in LOST. Then THRESHOLD 1 for 40 ticks lets noise be
  detected in most bins of every sweep, some 22 detections a tick, all lost,
  so LOST must read 255. The first pair is claimed while 71 or fewer words
  are written, so its replay starts at word 0. At tick 1004 every context
  must still be busy with OVERRUNS 0, and at tick 1012 the first pair must
  have aborted under PAUSE (BUSY 0xFC, OVERRUNS 2). Once PAUSE clears, no
  other context overruns. A write to OVERRUNS must clear it and leave LOST,
  and a write to LOST clear LOST.
- tolerance, which ``make tolerance`` runs alone, plays tmode_deviation
  after rst_n. Its first four frames have a deviation of plus or minus
  80 kHz and lie on the bin edges at -32.0, +4.0, +20.0 and +40.0 kHz, with
  amplitudes 60 to 100, and the last two have 40 kHz at random offsets. Each
  must be queued once with bin and offset within 2.6 kHz of the carrier, the
  interface's bound off the nominal deviation, and LOST and OVERRUNS must
  stay 0. At 80 kHz the sample phase of the chips decides whether a frame on
  a bin edge is lost, so the edge frames start at other fractions of a
  sample and at chip rates within 100 ppm. The run fails on release 3.0:
  frames 0, 2 and 3, at 80 kHz on the edges at -32.0, +20.0 and +40.0 kHz,
  are never detected within 2 bins of their carrier and are not received
  (interface note, Reception limits). It is kept out of design.json's runs,
  where its failure would fail the bench and gatesim checks and kill every
  mutant, and ``make tolerance`` fails while the miss lasts.
  After rst_n each, the run then plays tmode_edge and tmode_carrier under the
  same checks. tmode_edge is tmode_deviation's frame at -32.0 kHz again, at
  amplitude 99. tmode_carrier holds eight T-mode frames of L = 20, five at
  40 kHz deviation (on the bin edges at -8.0, +12.0 and -28.0 kHz, and at
  +19.22 and -23.42 kHz) and three within 0.1 bin of a bin centre at 25, 60
  and 80 kHz. Both are listed misses on the RTL of cc896c0, which loses
  tmode_edge's frame and queues one frame of tmode_carrier 2.9 kHz from its
  carrier. The RTL of 9f1e316 passes tmode_carrier and still loses
  tmode_edge's frame. Then tmode_wide_stale and tmode_slow_top, each a
  T-mode frame alone, must be queued once with bin and offset within
  2.6 kHz, with no least level. tmode_wide_stale is at 80 kHz deviation on
  the edge of bins 3 and 4, where a single detection at bin 4 claims a
  context early in a preamble of 25 pairs. tmode_slow_top is at 92.3% of the
  chip rate at +47.54 kHz, where only the lower tone's bins 11 and 12 detect
  it. Both are lost on the RTL of 9f1e316, listed misses of R25.
- tmode receives the T-mode frame of two blocks, and after rst_n runs the
  word rate 100 ppm fast and 100 ppm slow with 10 ns of strobe jitter, and
  checks reception, the sweep and the tick count. After rst_n, at the
  nominal word rate, it plays tmode_rate, six T-mode frames of L = 20 at
  96, 104, 94, 106, 90 and 110% of 100 kchip/s, each within 0.1 bin of a bin
  centre at amplitude 80. EN 13757-4 allows a T-mode meter 10% on its chip
  rate, so each must be queued once as in tmode_deviation, with bin and
  offset within 2.6 kHz of the carrier.
- review covers R1 twice, once for each C-mode format. Under PAUSE seven
  stubs hold contexts 0 to 6 (BUSY 0x7F), and the frame claims context 7.
  Its C-template detections 32 ticks later then find every context busy, so
  LOST must stay 0 and exactly eight claims must be seen. Once PAUSE clears,
  the frame must be received once with its mode. For R2 a stub pair at bins
  2 and 21, whose sync words end in one tick, must claim two contexts
  (BUSY 0x03) within one sweep, some 400 clk cycles apart. Last, at
  THRESHOLD 0x6D, the c_header frame must be received. It is sent from its
  last three preamble pairs, so only the C template detects it.
- strong sends one strong frame at shifts of 0, 3/8 and 5/8 chip and again
  with other noise. Each frame must be received once, and the arrival ticks
  must agree within 2 (R15). For R13 a frame's own detections must claim
  exactly one context. A hunting context takes only detections within 2
  bins of its tag, so each tone of the frame (the carrier plus or minus
  50 kHz) that lies inside the outer edges of bins 0 and 23 may claim one
  more, which ends without sync. From 80 ticks before each frame's arrival
  tick to 40 after it, status[7:0] must therefore rise at least once and at
  most 1 + N times, where N is the number of such tones. The frames lie at
  +18.4 kHz, so only the tone at -31.6 kHz (bin 4) counts and two claims
  are allowed. A context that a frame's last detections claim after its
  commit lies outside that window.
  A second context on one frame finds the same sync word and is released
  without a count. Every other release of the strong run counts in FRAMES,
  NO_SYNC, CRC_ERRORS or OVERRUNS, because no other context can reach a
  sync word there. A tone's context demodulates 50 kHz off the carrier. A
  context that a frame's last detections claim (up to 16 ticks after its
  end) hunts 96 chips from 71 ticks before its claim, so it stops at most
  137 ticks after the frame's end, and the next sync word ends 165 ticks or
  more after it. Once every context is idle, the rises of status[7:0] since
  rst_n must therefore not exceed the sum of those four counters. A release
  and a claim of one context in the same cycle show no rise, so the sum may
  be higher.
- maxlen checks every header field of a frame of 256 stored bytes, with bin
  and offset within 500 Hz of the true carrier. The carrier loop moves the
  fine offset by one 12.2 Hz step a chip, so the 2,000 chips of the frame
  leave it ample time to settle. The frame lies 1.2 kHz from its bin centre,
  so an offset left at 0 fails.
- claims plays nine cases in which a frame reaches a context that another
  detection claimed: the last detections of the frame before it, a tone
  50 kHz from its carrier, a side bin or a false detection. Each case starts
  at the first sample after rst_n. Once every context is idle FRAMES must
  equal the case's frames, so each frame is queued exactly once. Every
  header's bin must lie within one of the bin that holds the carrier, and
  bin and offset must give the carrier within one bin (4,004 Hz). The level
  must reach the least level that the case file gives, 15 dB under a full
  match at the frame's amplitude. A full match gives x = 12,800 h^2, where
  the bin sample h is 0.9 x 4 x 127 / 512 of the amplitude, and 40 levels
  below it leave 7 dB for a bin edge and 8 dB for noise and timing. That is
  128 at amplitude 15 and 171 at amplitude 99, while a context that noise
  claimed carries the level of its own detection, near 110.
  Two more cases check the hunting context itself. In side_preamble a
  preamble with no sync word, 3 dB weaker than the frame and 2 bins above
  it, is on air from just after the frame's start to 10 chips before its
  sync word ends. Its detections join the frame's hunting context in every
  sweep, but the frame's own detections are stronger and come every few
  ticks, so they keep the score above the preamble's level and the record
  must carry the frame's bin, within one of the carrier's, as above. The
  frame hunts in context 5: five earlier preambles claim contexts 0 to 4
  while the run holds PAUSE, under which no context is released, and BUSY
  must read 0x3F after tick 473 of the case, two ticks after the frame's
  claim. PAUSE then clears, 66 ticks before the frame's sync word ends, and
  the preambles' contexts end without a sync word as their replays run.
  stale_preamble sends a preamble of 4 pairs alone, whose last sample lies
  in word 115 of the case. Every context that it claims must be released
  with a NO_SYNC count by word 243. No sweep holds word 115 after word 178,
  and a hunting context that no detection has joined for 63 ticks is
  released at the scan's next visit once its replay has passed the word 63
  ticks after that detection, which a replay that keeps up with the writer
  reaches at about the tick in which the context stops being live. The
  bench prints the word of each release. A context that hunted its whole
  96 chips would stay busy until 121 ticks after its claim, which is seen
  near word 131.
  The last fifteen cases meet a context that another frame holds or that PAUSE
  held over a sync word, and their records must give the carrier within
  2 kHz. In full_tone_13 seven cut frames hold seven contexts and a whole
  frame at +8.0 kHz, on the edge of bins 13 and 14, is the eighth frame in
  progress. Its tone 50 kHz below, on the centre of bin 1, is detected
  first. The run waits until every context is idle, and the whole frame must
  be queued once with FRAMES 1, OVERRUNS 0 and CRC_ERRORS at least 7, one
  for each cut frame's block. full_tone_12 repeats it at +4.0 kHz, with the
  tone in bin 0. full_tone_0 puts an eighth cut frame ahead of the seven,
  with L = 77, whose context fails its CRC just before the whole frame
  starts, so that the whole frame's tone takes context 0, the last free one,
  and the frame is received only through the hunt at the alternate bin. It
  waits for all eight CRC errors. after_cut and after_cut_13 send a frame 4 chips after a
  cut frame at +38.4 kHz, 9 and 13 bins from it. after_cut waits for the
  cut frame's CRC error as well. The two variants leave the cut frames'
  contexts to the next rst_n and read the counters 1 ms after the whole
  frame's last expected record, which saves about 13 ms of simulated time.
  pause_sync holds PAUSE from before the case to tick 906, over both frames'
  sync words, and pause_preamble sets it at tick 100, in the preamble of a
  C format A frame at -36.0 kHz, and clears it at tick 300. FRAMES,
  CRC_ERRORS and NO_SYNC must not move while PAUSE is set, and each frame
  must then be queued once.
  full_tmode_13 is full_tone_13 with other cut frames and a T-mode frame
  (L = 11) at +8.0 kHz as the eighth frame in progress. The T template
  fires near the sync word, so the frame's first context waits through most
  of the long preamble. It waits for the seven CRC errors. after_cut_tone
  sends a C format B frame (L = 19) at -19.8 kHz, between bins 6 and 7,
  4 chips after a cut frame at +29.9 kHz (bin 19), so that the frame's upper
  tone lies on the cut frame's bin. after_cut_pair does the same with the cut
  frame near the centre of bin 4 and the frame exactly 50 kHz above it. Both
  wait for the cut frame's CRC error. pause_side, pause_retry and
  pause_stale hold PAUSE from before the case over two frames, to ticks 878,
  890 and 891, and are checked as pause_sync. In pause_side the second frame
  lies on the edge of bins 21 and 22, where a side detection 3 bins off can
  be stronger than its own. In pause_retry the frames, their tones and side
  detections fill every context, and a side detection of the second frame
  becomes the alternate of its tone's context. In pause_stale a late
  detection of the first frame claims a context whose hunt spans the second
  frame's sync word, and PAUSE holds that context's replay until both frames
  have passed.
  full_tmode_stale is full_tmode_13 with the cut frames spread over the band
  and the T-mode frame at -31.99 kHz, on the edge of bins 3 and 4. A late
  detection of the seventh cut frame claims a context, which then takes the
  T-mode frame's own detections and those of its tone only as alternates.
  The frame is received only if the retry at the alternate bin replays from
  the alternate's detection, so that the new hunt reaches the frame's sync
  word. It waits for the seven CRC errors. pause_noise is pause_retry on other
  noise, with PAUSE to tick 890, and is checked as pause_sync. The first
  frame's first detection claims a context that finds a sync word in the
  noise before the frame, and the frame's detections join that context under
  PAUSE. Once PAUSE clears, the byte after that false sync word is no 3-of-6
  code, and the frame is received only if the context hunts on from there.
  full_tmode_wrap and full_tmode_first play full_tmode_13's frames with an
  eighth cut frame, whose short block releases its context just before the
  T-mode frame arrives. That context is the last free one, and the frame's
  tone takes it. In full_tmode_wrap it is context 2 and in full_tmode_first
  context 0. Both cases start 485 ticks late, so the frame's sync word ends
  in word 2023 and the hunt at the tone fails after the ring has wrapped
  (retry in word 2086 to 2089 on our RTL). The frame is received only if the
  retry replays from the strongest alternate's own start and at its bin,
  since ring word 0 then lies after the sync word. Each waits for eight CRC
  errors. We added them for two control mutants of the scheduler that
  full_tmode_stale missed, because they act on one context each (mutant 91
  on the alternate start of context 2, mutant 98 on the alternate bin of
  context 0) while the earlier cases retry on context 7. full_tmode_wrap
  fails on mutant 91 and full_tmode_first on mutant 98, each with "frame 0
  ... not received". They take the claims run from 245 ms to 285 ms of
  simulated time. In `signoff run signoff/makalu.toml --only design,bench
  -j 5` on the RTL of 8e5070b every run passed, the claims run took 120.6 s
  and the runs 183 s in all.
  full_tmode_long plays seven cut frames, then a T-mode frame of L = 20
  with 26 preamble pairs at +4.004 kHz, the edge of bins 12 and 13, whose
  lower tone lies on the centre of bin 0. Its own bins give no detection for
  over 40 ticks of the preamble, and the frame is received only if its
  context keeps them and is not retried at the tone before the sync word.
  late_claim is a C-mode frame at -31.42 kHz with timed host writes
  (NAME.wr): CONTROL 0x06 two ticks after its sync word, THRESHOLD 0x08 and
  CONTROL 0x07 40 ticks later and THRESHOLD 0x20 20 ticks after that, so
  that contexts claimed after the sync word replay it. Its record must give
  the carrier within 2 kHz. narrow_top is a C-mode frame at 40 kHz deviation
  at +47.66 kHz, whose record must give the carrier within 2.6 kHz, with no
  least level. All three fail on the RTL of 51097bc (release 4.0's): frame
  not received, bin 9 offset -82 for bin 4, and 44,238 Hz for 47,660 Hz.
  `+case=NAME` plays one case of the claims run alone, and the run fails
  when the name matches no case. `+part=N` plays part N of the run: part 1
  runs from follow_edge to after_cut and part 2 from after_cut_13 to
  narrow_top, and the run fails when the part holds no case. The sign-off
  bench plays the claims run as its two parts, since on the final netlist a
  gate-level run takes 30 to 40 times as long as on the RTL (follow_edge
  179 s against 4.7 s, narrow_top 107 s against 3.8 s, on release 4.2's
  final netlist). On the RTL the two parts queue the same 67 records as the
  whole run.

- interrupted (run as +test=interrupted +verilator+seed+7
  +verilator+rand+reset+2, so every flop and memory starts from a fixed random
  pattern and a lost reset shows) pulses rst_n alone in mid-reception and in
  the third byte of a write burst, after CONTROL and THRESHOLD have been
  written and with BIST_STATUS loaded in the TAP. The rest of the burst must
  read 0, the next transfers must read every address from 0x00 to 0x1F at its
  reset value, the next data scan must give IDCODE, and a frame starts in the
  first clk cycle after the release. That frame is received and left in the
  queue, and a march starts in mid-reception of the next one. From then on
  status[7:0] must not change. The registers from ID to NO_SYNC are read just
  after the start, with FIFO_WORDS and FRAMES as before the march, BUSY as on
  the pins and irq high. Then THRESHOLD, CONTROL (0x00) and the counters are
  written and FIFO_DATA is read for the whole queue. Every queue byte must
  read 0, the registers must read as at the start and irq must stay high. TICK
  must follow the words sent, and the march must still pass in 5,125 cycles.
  After done the rest of that frame is cut and a whole frame is sent, which
  must claim no context, and 200 us later the registers must still read as
  at the start. Noise then runs on until the overrun scan releases the
  context that was busy at the start. Its last slot left the read pointer at
  most one word past the newest complete ring word of the start (tick S), so
  the release must come by tick S + 1,011 (1,008 words, one for the slot
  under way and two for the scan). It must not come before tick S + 992,
  which allows the pointer to lag 16 words at the start. The registers must
  then read BUSY 0, OVERRUNS one higher for each released context and LOSS
  set in STATUS, with the rest as at the start and irq still high. Once the
  source stops, TICK must equal the words sent. A last rst_n, with the frame
  again from the first cycle after it, must give every reset value and the
  frame once.
  Copies of the RTL without the march gate on SPI writes, on queue fetches
  or on detections each fail the run, on the registers read after the
  writes, on the queue bytes and on status[7:0] rising while the march runs.
  The frame sent after done claims no context even without the detection
  gate, so that check alone does not show the gate.
  That last pass counts the clk cycles from the release until the frame's
  context goes idle. The run then pulses rst_n twice more, each time sending
  the same frame from the first cycle after the release, so every slot falls
  in the same cycle as before. The TAP waits in Update-DR with tck low and
  raises tck 1 ns after a falling clk edge, so the start crosses to clk in a
  known cycle. The first of these marches starts 43 cycles before that
  count, and its first cycle is the fourth context load of the frame's last
  slot. From then on status[7:0] must not change. Just after the start and
  again after done, the registers from ID to NO_SYNC must read BUSY as on
  the pins, an empty queue, FRAMES 0 and unchanged counters, with irq low.
  The interface makes a context read in the first march cycle return the
  word before it, so the last slot works on its third context word in place
  of the fourth. For this frame that keeps the slot from finishing the
  frame, which we saw on the design. It is not a rule for every frame.
  The second march starts one cycle later, after the fourth load, so the
  slot has its whole state and runs to its end. The frame's context must go
  idle in exactly the cycle counted without a march, and irq must rise. The
  registers must then read BUSY 0, FIFO_WORDS 5 (the record of the frame's
  10 bytes), FRAMES 1, LOST and OVERRUNS 0, and STATUS bits 0 and 2 with
  LOSS as the counters give. A read of the whole record from FIFO_DATA must
  return 0 and remove nothing, and the registers must read the same after
  done. Each march must pass in 5,125 cycles, and rst_n must then give
  every reset value.
  The two marches bracket the fourth load at the pins. The lead of 43
  cycles was found with a probe inside the design. If a change of slot
  timing moved the load one cycle later, the marches would fall on the
  third and fourth loads, and the second would fail on the frame staying
  busy. If it moved one cycle earlier, both would fall after the load, and
  the first would fail on status[7:0] falling. The option +last_load_lead=N
  moves both marches to show this. With 44 the run stops with "march after
  the last load: status[7:0] 0x01 88 cycles after the start", and with 42
  with "status[7:0] 0x00 in a march that started with 0x01 busy". A copy of
  the RTL whose context macro takes its functional enable in the first
  march cycle (mutant 94) loads the fourth word in the first of these
  marches, commits the frame and fails with the same message.

Before the cases of the next paragraph the runs simulated about 232 ms
together: the claims run took 102 ms, the full-load phase added 7 ms to the
workload run and the interrupted run took 16 ms, about 2 ms for each march
on the last slot and 2.3 ms for the wait for the overrun release.
Before the full-load phase they simulated 104 ms, which took 35 to 47 s on
one thread of the shared machine, depending on its load. On a busier
machine the sign-off bench check reported 68 s and 80 s for all runs before
the last-slot march and 86 s and 90 s with it, so the runs are over the
command's 40 s aim. The march after the last load and the
overrun release (commit 40f1b15) took the interrupted run from 11.4 ms to
15.7 ms of simulated time. Run alone on one thread, one after the other, it
took 5.1 s and 5.3 s before that commit and 7.6 s and 7.0 s with it, so the
change adds about 2 s to the runs. The claims run plays 94 ms of case
files, 58 ms of them the four chains, whose eight frames and four noise
sequences are what the run is for. Run alone on one thread it took 48 s at
d7bffe1 with +max_failures=100, and it stops after 4.5 s at its first
failure without that option. side_preamble and stale_preamble add 6.2 ms
to it. In the sign-off bench check its log read 96 ms in 44 s at 7eec8bb
and 102 ms in 39 s at 94aba04, where the check noted 89 s for all runs.
The runs' wall time on the machine of a whole sign-off run is in that run's
record.

The cut frames, PAUSE and T-mode tolerance cases (commit f207446) took the
claims run from 102 ms to 158 ms of simulated time, and tmode and ppm from
5 ms and 6 ms to 31 ms each. Run alone from our own Verilator build with
+max_failures=100, so that every case is played, the claims run took 64.8 s
against 41.0 s before, and tmode and ppm 12.4 s and 12.5 s against 2.1 s and
2.2 s. Most of the claims run's new time goes to full_tone_13 and after_cut,
whose cut frames' contexts decode for 1,024 chips after the whole frame has
gone. With the default of one failure the claims run stops in full_tone_13
on the present RTL, after 119 ms and 48.7 s. Through the sign-off command
(`signoff run COPY.toml --only design,bench`, with a copy of the design
description that holds one run) the claims run took 46.9 s to that failure,
and tmode and ppm 11.9 s and 12.2 s, against 41.0 s, 2.1 s and 2.2 s at
2f87bbf in the same way.

Cases
-----

model/gen_cases.py writes the cases of the specification's reference model
(tmode, cmode_a, cmode_b, workload, maxlen, crcfail, strong_c, collide) and
those of the claims run, and model/gen_bench_cases.py the ones that the bench
needs beyond them. Both take the bin grid from the model and keep every
carrier within 48 kHz of nominal.
`python3 model/run_model.py` must show that the model receives what every
case file expects, except in the cases that the model is known to miss
(below). On release 3.0's model it matches 41 of 42 cases and misses
tmode_deviation, the listed miss of the tolerance run. It plays no PAUSE, so
it receives both PAUSE cases with or without the rules for them.
On the model of cc896c0 the eight cases from full_tmode_13 on give 4 of 8.
It misses full_tmode_13, after_cut_tone, after_cut_pair and tmode_edge, and
matches pause_side, pause_retry and pause_stale, whose PAUSE it does not
play, and tmode_carrier, since it checks the bin and not the offset.
On the model of c3742d9 it matches 50 of the 52 cases and misses
tmode_deviation and tmode_edge, listed misses of the tolerance run.

A stub is the shortest pattern that the T template matches (11 chip pairs and
the sync word). It claims a context but carries no frame. At THRESHOLD 0x60 a
stub is detected only in its own bin, from 4 ticks before the end of its sync
word to 8 ticks after. Two stubs at once therefore claim two contexts when
they lie more than 2 bins apart, and stubs 96 ticks apart leave each other's
40-tick window. Pairs use bins 2 and 21, where both stubs first pass 0x60 in
the tick that ends their sync words. At bins 1 and 22 one of them passes it
four ticks early, in an earlier sweep.

================  =========================================================
case              contents
================  =========================================================
short_c           one C-mode frame, format A, L = 9
short_t           one T-mode frame, L = 9
spi_pair          C format A (L = 14) then C format B (L = 14)
coding            T-mode frame with an invalid code word, then a C-mode frame
                  whose second block fails its CRC
pause             four stub pairs at bins 2 and 21, 128 ticks apart, the
                  first ending its sync words in tick 65, then a ninth stub at
                  bin 12; played from the first sample after rst_n and cut
                  where the first pair is 1018 words behind and the second 896
r1_a, r1_b        three stub pairs 96 ticks apart and a seventh stub, then a
                  C-mode frame of format A or B at bin 12; cut 24 ticks after
                  the frame, some 700 words behind the first stub
r2                a stub pair ending in one tick, then a C-mode frame
c_header          C format A (L = 9) at bin 12, sent from its last three
                  preamble pairs
strong_shift      four identical C-mode frames at amplitude 124
full_load         seven C-mode format B frames cut after their L field, at
                  bins alternating between 1 to 7 and 17 to 21, then a whole
                  C-mode frame at bin 22 after a pause of 40 chips
full_tone_13      seven cut frames at +29.7, -41.9, +42.4, -30.4, +34.4,
                  -29.9 and +42.3 kHz, amplitudes 69 to 54, each from 4 chips
                  after the one before, then C format B, L = 12, at +8.0 kHz,
                  amplitude 67, from sample 5082
full_tone_12      as full_tone_13 with the whole frame at +4.0 kHz
full_tone_0       as full_tone_13, one cut frame later, after a first cut frame
                  at -10.0 kHz with L = 77
after_cut         a cut frame at +38.4 kHz, amplitude 73, from sample 308,
                  then C format B, L = 12, at +2.0 kHz, amplitude 64, from
                  sample 996
after_cut_13      as after_cut with the whole frame at -14.0 kHz, 13 bins
                  from the cut frame
pause_sync        C format B, L = 12, at -34.2 kHz, amplitude 59, from sample
                  265 (sync word ending in word 150), and the same at
                  +27.6 kHz, amplitude 75, from sample 1801
pause_preamble    C format A, L = 12, at -36.0 kHz (the edge of bins 2 and 3),
                  amplitude 59, from sample 265
full_tmode_13     seven cut frames at -33.7, +42.2, -29.7, +41.9, -38.2,
                  +34.1 and -34.4 kHz, amplitudes 68, 58, 72, 68, 60, 63 and
                  78, each from 4 chips after the one before, then T mode,
                  L = 11, at +8.0 kHz, amplitude 72, from sample 5082
after_cut_tone    a cut frame at +29.9 kHz, amplitude 76, from sample 264,
                  then C format B, L = 19, at -19.8 kHz, amplitude 66, from
                  sample 952
after_cut_pair    a cut frame at -29.83 kHz (bin 4), amplitude 75, from sample
                  264, then C format B, L = 19, at +20.17 kHz, amplitude 95,
                  from sample 952
pause_side        C format A, L = 9, at +32.0 kHz, amplitude 98, from sample
                  265, then C format A, L = 9, at +40.04 kHz (the edge of bins
                  21 and 22), amplitude 52, from sample 1737
pause_retry       C format B, L = 12, at +41.7 kHz, amplitude 59, from sample
                  265, then C format A, L = 9, at -32.4 kHz, amplitude 89, from
                  sample 1800
pause_stale       C format B, L = 12, at +40.04 kHz, amplitude 66, from sample
                  262, then C format A, L = 9, at +8.01 kHz, amplitude 99, from
                  sample 1798
full_tmode_stale  seven cut frames at -6.72, -26.07, -2.19, +40.67, -5.99,
                  -14.31 and +43.87 kHz, amplitudes 74.6, 60.5, 70.0, 79.7,
                  66.3, 57.5 and 67.9, each from 4 chips after the one before,
                  then T mode, L = 11, at -31.99 kHz (43 Hz above the edge of
                  bins 3 and 4), amplitude 72, from sample 5082
pause_noise       the frames of pause_retry with seed 3
full_tmode_long   seven cut frames at +38.06, -38.08, +34.24, -41.78, +29.85,
                  -38.07 and +42.32 kHz, amplitudes 75, 72, 67, 74, 50, 64
                  and 76, each from 4 chips after the one before, then T
                  mode, L = 20, 26 preamble pairs, at +4.004 kHz, amplitude
                  61, from sample 5081.5
late_claim        C format B, L = 42, at -31.42 kHz, amplitude 86, from sample
                  264.875, with host writes at ticks 152, 192 and 212
narrow_top        C format B, L = 30, at 40 kHz deviation, +47.66 kHz,
                  amplitude 63, from sample 265.5
tmode_wide_stale  T mode, L = 20, 25 preamble pairs, at 80 kHz deviation,
                  -32.03 kHz, amplitude 99, from sample 266.25
tmode_slow_top    T mode, L = 20, 22 preamble pairs, at 92.3% of the chip
                  rate, +47.54 kHz, amplitude 83, from sample 267.5
tmode_rate        six T-mode frames, L = 20, at 96, 104, 94, 106, 90 and 110%
                  of the chip rate, within 0.1 bin of a bin centre, amplitude
                  80, 24 chips apart
tmode_deviation   T-mode frames, L = 20, at 80 kHz deviation on the bin edges
                  at -32.0, +4.0, +20.0 and +40.0 kHz, amplitudes 60, 75, 90
                  and 100, then two at 40 kHz deviation at -42.45 and
                  +32.50 kHz, amplitude 60, 24 chips apart
tmode_edge        a T-mode frame, L = 20, at 80 kHz deviation on the edge at
                  -32.0 kHz, amplitude 99, 16 ppm fast, from sample 322.01
tmode_carrier     T-mode frames, L = 20, at 40 kHz deviation at -8.0, +12.0,
                  -28.0, +19.22 and -23.42 kHz, then at 25, 60 and 80 kHz
                  deviation at -9.81, +9.69 and +26.43 kHz, amplitudes 60 to
                  90, 24 chips apart
================  =========================================================

A cut frame is C format B with L = 127, sent up to its third data byte, so
the context that receives it decodes whatever is on air until its block of
126 bytes fails its CRC, 1,024 chips after the mode word.

The full_load case holds all eight contexts with the demodulator running,
which no set of receivable frames can do, since frames whose data overlap on
air are lost. Each cut frame claims a context, whose L field then sets a
block of L - 1 bytes. The context decodes whatever is on air until that
block fails its CRC, 12 chips after the whole frame's last chip. The cut
frames follow each other without a gap and alternate between low and high
bins, more than 13 apart, so no two merge. The pause before the whole frame
lets every earlier merge window close, so that the whole frame claims the
eighth context in its own bin. In the model every context is busy from tick
1111, the whole frame's claim, to tick 1393, its commit.

The runs that use stubs set THRESHOLD to 0x60. model/gen_bench_cases.py runs
the model on each of its cases as the bench plays it, with no demodulator
slot while PAUSE holds the head, and also at THRESHOLD 10% above and below.
It rejects a case unless the frames are received once, BUSY and LOST match
the run's checkpoints, PAUSE sees exactly eight claims, the frame's
C-template detection joins its own context, the overruns are as expected and
the R2 pair claims in one sweep, and for full_load that every context is
busy from 8 ticks before the bench's window to 8 ticks after it. For pause
it requires both claims of the first pair before word 72, with replay start 0. For c_header it requires that the T
template detects nothing at the three thresholds. The T template reaches
half a full match at the frame's sync word and about 0.8 of the C
template's value where the C-mode sync word ends, so 0x6D lies between the
two with some 10% on each side.

The cases from full_tone_13 on are not judged by the model. As in the claims
cases, their headers come from the carrier: the bin that holds it with a
tolerance of one, the arrival tick where the T-mode sync word ends, and the
least level. The case file notes what the model does with the case, with
PAUSE as the bench holds it and 8,192 samples of noise after the file so
that the cut frames' contexts can end. The seeds were chosen for a fault
that the model showed at the time, while the notes come from the present
model. On the model of 9f1e316 the notes show every frame of these cases
queued once within 2 kHz of its carrier, or 2.6 kHz off the nominal chip
rate or deviation, except the listed misses of the tolerance run: three
frames of tmode_deviation and the frames of tmode_edge, tmode_wide_stale
and tmode_slow_top are not queued.
With the whole frame at +8.0 kHz, 3 of 30 seeds had the frame's tone detected first with every own detection
lost, 3 received the frame, and the rest lost it to a cut frame's synced
context (seed 13). At +4.0 kHz 7 of 40 seeds showed the tone first (seed
24). Every seed of after_cut lost the frame. pause_sync went wrong in 7 of
60 seeds (seed 25 loses frame 0), and the outcome depends on the noise, so a
change of the file's length alone moves it. pause_preamble is C format A
because a format B frame at the same carrier kept its bin in every seed,
while format A was queued at bin 4 in all ten seeds tried. At 80 kHz the
model lost 12 of 32 single edge frames whose start fractions and chip
rates within 100 ppm were spread over a sample and over that range, and
none of 32 that all started at half a sample. tmode_deviation takes its
start fractions and chip rates from one of 12 random draws, one of two that
lost three of their four edge frames.

The seeds of the cases from full_tmode_13 on were chosen on the model of
cc896c0, which mirrors its RTL, and each was then played on that RTL. The
T-mode frame of full_tmode_13 was lost with 4 of seeds 1 to 59 (seed 14).
after_cut_tone lost its frame with seed 138 alone of 1 to 199, and
after_cut_pair with 17 of seeds 1 to 60. Its first such seed, 1, was
received on the RTL, and the next eight were all lost there, so seed 7 was
taken. pause_side queued its second frame at bin 19 with 21 of seeds 1 to 60
(seed 6). pause_retry went wrong with 3 of seeds 1 to 79, and seed 11 queued
its second frame at bin 6. pause_stale went wrong with 5 of seeds 1 to 399,
and seeds 312 and 331 queued its second frame at the first frame's bin 22
(seed 312). tmode_edge, with the start fraction and chip rate of
tmode_deviation's frame at -32.0 kHz, was lost with each of seeds 1 to 40,
while a start at half a sample at the nominal rate kept it with each of
seeds 1 to 59. tmode_carrier gave a record more than 2.6 kHz from its carrier
with 2 of seeds 1 to 199 (seed 169, 2,860 Hz).

The seeds of full_tmode_stale and pause_noise were chosen on the model of
6568f3f, whose RTL loses their frames, and both cases were then played on
that RTL and on the RTL of c3742d9, which receives them.
full_tmode_stale takes its carriers from run 1 of the full_tmode_edge family
of model/context_runs.py, with the amplitudes rounded to 0.1. The case file
is shorter than that run, so the same seed gives the same bytes and phases
but other noise. The model of 6568f3f lost the T-mode frame with 25 of seeds
1 to 60, and the model of c3742d9 received it with all 60 (seed 1, the run's
own). Run 8 of the pause_retry family lost both frames on the model of
6568f3f, but in the 4,000 samples of the case file no seed of 1 to 1,600
did. Ten seeds lost one frame (seven the first, three the second), each
through a context whose false sync word was followed by a byte that is no
3-of-6 code, and the model of c3742d9 received both frames with all ten
(seed 3). On the RTL of 6568f3f seeds 1, 2, 4 and 5 of full_tmode_stale and
seeds 3, 24, 420, 471 and 742 of pause_noise each lost a frame, and the RTL
of c3742d9 received every frame of these nine, in claims runs that played
them alone from a copy of the bench outside the repository.

In the workload chain, a detection in the last ticks of frames 1, 4 and 6
claims a context after that frame's context has been released, 9 bins from
the next frame. That context hunts and takes only detections within 2 bins
of its tag (Scheduler and capture ring, Merge rule), so frames 2, 5 and 7
claim contexts of their own, and the case expects the bin of every frame's
own carrier (16, 4 and 10 for those three). model/test_receiver.py checks
that the model's bin and offset of every record of the workload and of the
nine claims cases lie within 1 kHz of the carrier, and that the check fails
on follow_edge and follow_far11 when hunting contexts take the 13-bin span
and no context goes stale.

The claims run's cases take their headers from the carrier, not from the
model: the bin that holds the carrier with a tolerance of one, the arrival
tick where the frame's T-mode sync word ends, and the least level in the
level field. Every follower starts two chips after the last data chip of the
frame before it.

==============  ==========================================================
case            contents
==============  ==========================================================
follow_edge     T mode, L = 12, 20 preamble pairs, at -46.0 kHz (bin 0),
                amplitude 46, from sample 340, then C format B, L = 29, at
                +8.0 kHz (the edge of bins 13 and 14), amplitude 92, from
                sample 2388; no noise
follow_weak     C format A, L = 24, at +46.3 kHz (bin 23), amplitude 116,
                from sample 308, then T mode, L = 16, at +5.4 kHz (bin 13),
                amplitude 49 (7.5 dB weaker), from sample 2644
follow_far11    C format B, L = 40, at +10.0 kHz (bin 14), amplitude 50,
                from sample 308, then the same at -34.0 kHz (bin 3, 11 bins
                away), amplitude 55, from sample 3412
follow_far12    as follow_far11 with the follower at the centre of bin 2,
                12 bins away
chain_1 to 4    eight chained frames of mixed modes and the shortest
                lengths, within 0.15 bin of a bin centre, at least 12 kHz
                apart, amplitudes 15 to 40, on four noise sequences; frame 1
                is C format B, L = 12, at +38.2 kHz, amplitude 18, from
                sample 2104, and frame 2 C format B, L = 13, at -10.6 kHz,
                amplitude 35, from sample 3416
false_claim     a preamble of 8 pairs with no sync word at the centre of
                bin 12, amplitude 4, from sample 885, then C format A,
                L = 34, at +26.4 kHz (bin 18), amplitude 99, from sample 1201
side_preamble   preambles of 6 pairs with no sync word, amplitude 20, at the
                centres of bins 0, 15, 3, 18 and 6, from samples 400, 656,
                912, 1168 and 1424, then T mode, L = 9, 0.1 bin below the
                centre of bin 10 (-6.41 kHz), amplitude 40, from sample 1776,
                with a preamble of 16 pairs and no sync word at the centre of
                bin 12, amplitude 28, from sample 1824 to 2080
stale_preamble  a preamble of 4 pairs with no sync word at the centre of bin
                12, amplitude 20, from sample 400 to 464 (word 115); 1,280
                samples
==============  ==========================================================

Each seed was picked among those with which the reference model showed the
fault: 1 of 40 seeds tried for follow_edge, 10 of 20 for follow_weak, 9 of
16 for follow_far11, 1 of 60 for follow_far12, 22 of 160 for the chain and 3
of 12 for false_claim. The frame of follow_edge is lost only where its tone
in bin 1 is detected before its own bins, which depends on its bytes and
phases. In false_claim the preamble stands in for a false detection in
noise. The T template detects it some 60 ticks before the frame's first
detection, 6 bins away, and the context it claims hunts through the frame's
sync word. Noise alone gives such a detection only by chance, so the frame
follows the preamble at sample 1201 rather than after a long stretch of
noise.

stale_preamble keeps its first seed. For side_preamble seed 5 was the first
of six with which the five preambles claim contexts 0 to 4 in order and no
noise detection claims one before the frame (with the model's PAUSE, as
model/gen_bench_cases.py runs it). The frame's bin 10 is the last but one
of its lane group, so the preamble's bin 12 is decided some 130 cycles
after the frame's bins in every sweep. A score that falls in every cycle
rather than at each tick (mutant 98 below) then lets the preamble move the
tag, and the tag holds bin 12 when the sync word is found. Run with PAUSE
as the bench plays the case, the reference model queues the frame from
context 5 with bin 10, and the design's record has bin 10 and level 187.
The model releases the context of stale_preamble in word 226, the design in
word 225.

On the RTL of commit d7bffe1 the claims run fails in every case. It was run
with the option +max_failures=100, so that it plays them all:

==============  ==========================================================
case            what the run reported
==============  ==========================================================
follow_edge     frame 1 not received, FRAMES 1 for 2
follow_weak     frame 1 with bin 23 for 13 +- 1, and bin and offset giving
                42,432 Hz for 5,400 Hz
follow_far11    frame 1 with bin 14 for 3 +- 1, giving 6,006 Hz for
                -34,000 Hz
follow_far12    frame 1 not received, FRAMES 1 for 2
chain_1         frame 2 with bin 7 for 9 +- 1, giving -16,357 Hz for
                -10,600 Hz
chain_2         frame 5 with bin 1 for 3 +- 1 (-40,625 Hz for -34,620 Hz)
                and frame 7 with bin 3 for 6 +- 1 (-32,617 Hz for
                -22,610 Hz)
chain_3         frame 2 with bin 7 for 9 +- 1, giving -16,455 Hz for
                -10,600 Hz
chain_4         frame 7 with bin 4 for 6 +- 1, giving -28,662 Hz for
                -22,610 Hz
false_claim     frame 0 with bin 12 for 18 +- 1, giving 6,006 Hz for
                26,400 Hz, and level 121 under its least level of 171
==============  ==========================================================

The model and the RTL agreed on every record of these cases. They differ on
one noise sequence of the chain, seed 697, which was first picked for
chain_3: the model loses frame 2 there, after four claims by frame 1's last
detections that each end at once in a coding failure, while the RTL queues
it with bin 9. That seed was replaced by 739. `python3 model/run_model.py`
at d7bffe1 fails the same nine cases in the model (22 of 31 cases match).

On the RTL of 2d7955b, which has the present merge rule, the claims run
passes in all nine cases, and the strong run passes with the R13 checks
described above. We ran the whole bench with `signoff run
signoff/makalu.toml --only lock,design,bench --out build/signoff/bench -j 4`.
All 17 bench items passed, and the command noted that the runs took 139 s in
all (claims 58 s, strong 6 s). The strong run printed 2, 2, 1 and 2 claims
around its four frames, with 1 to 2 allowed, and 11 claims against 11
counted releases (FRAMES 4, NO_SYNC 6, CRC_ERRORS 1). Frame 2 is the
5/8-chip shift, whose tone is never detected. `python3 model/run_model.py`
at 2d7955b matches all 31 cases.

The R13 checks fail on copies of the scheduler made outside the repository,
run with +max_failures=100 in our own Verilator build with the command's
options:

==========================================  ==============================================
change in the copy                          strong run
==========================================  ==============================================
the first C-template detection after the    "strong_shift frame 0: 3 claims from 80 ticks
sync word that is at least as strong as     before tick 163 to 40 after, 1 to 2 allowed",
the tag's level claims a new context (the   likewise frames 1 and 3, and "strong: 15 claims
exact C match of R13)                       and 11 releases in FRAMES, NO_SYNC, CRC_ERRORS
                                            and OVERRUNS"
a window of 34 ticks counted from the       11, 11, 9 and 11 claims around the frames, and
claiming detection, as in R13               109 claims against 57 releases
==========================================  ==============================================

In the first copy the extra context syncs two ticks after its claim and is
released as a duplicate, and the frame is still queued once. Frame 2 then
shows 2 claims, within its allowance, so only the count of releases catches
it there. No other check of the run failed on either copy.

The cases from full_tone_13 on fail on the RTL of 2f87bbf. We ran claims,
tmode and ppm from our own Verilator build with the command's options and
+max_failures=100, so that every case is played. Each case's first failure:

===============  =========================================================
case             first failure, and the counters after it
===============  =========================================================
full_tone_13     "full_tone_13: frame 0 of full_tone_13 (length 11, tick
                 1354) not received"; FRAMES 0, LOST 5, CRC_ERRORS 7
full_tone_12     "full_tone_12: frame 0 of full_tone_12 (length 11, tick
                 1354) not received"; FRAMES 0, LOST 5
after_cut        "after_cut: frame 0 of after_cut (length 11, tick 332) not
                 received"; FRAMES 0, CRC_ERRORS 1
after_cut_13     "after_cut_13: frame 0 of after_cut_13 (length 11, tick
                 332) not received"; FRAMES 0
pause_sync       "pause_sync: frame 0 of pause_sync (length 11, tick 150)
                 not received"; FRAMES 1, CRC_ERRORS 1
pause_preamble   "record 43 (pause_preamble frame 0): bin and offset give
                 -32031 Hz, the carrier is at -36000 Hz (allowed 2000 Hz)"
tmode_deviation  "tmode_deviation: frame 0 of tmode_deviation (length 21,
                 tick 176) not received", and frames 2 and 3; FRAMES 3
tmode_rate       "tmode_rate: frame 0 of tmode_rate (length 21, tick 180)
                 not received", and frames 1 to 5; FRAMES 0, CRC_ERRORS 4,
                 NO_SYNC 47
===============  =========================================================

With the default of one failure the claims run stops with the full_tone_13
line at 118,783 us, and every earlier check of the run passes. The tmode
and ppm runs stop with their lines above after their earlier cases have
passed. The one frame of tmode_deviation that the RTL queues at 80 kHz, on
the edge at +4.0 kHz, came with bin 12 and offset 0, which gives the carrier
1,998 Hz off.

To show that these checks pass where the RTL receives the frames, we played
five variants of the cases on the same RTL from a copy of the bench outside
the repository: full_tone_13 with seed 10, which the model receives, a
frame 15 bins from the cut frame, pause_sync with seed 1 and 3,800 samples,
pause_preamble with a format B frame, and T-mode frames at 98 and 102% of
the chip rate and at 80 kHz near a bin centre. All passed. The first showed
LOST 21 and the pause_sync variant LOST 16, so LOST is left unchecked in
these cases.

The cases from full_tmode_13 on fail on the RTL of cc896c0. We ran claims
and tolerance through the sign-off command with copies of the design
description that hold one run each, with +max_failures=100
(`signoff run COPY.toml --only design,bench`, folders
build/signoff/claims1 and build/signoff/tol2). Every earlier check of both
runs passed, and the new cases gave:

===============  =========================================================
case             failure, and the counters after it
===============  =========================================================
full_tmode_13    "full_tmode_13: frame 0 of full_tmode_13 (length 12, tick
                 1366) not received"; FRAMES 0, CRC_ERRORS 8
after_cut_tone   "after_cut_tone: frame 0 of after_cut_tone (length 18, tick
                 321) not received"; FRAMES 0, CRC_ERRORS 1
after_cut_pair   "after_cut_pair: frame 0 of after_cut_pair (length 18, tick
                 321) not received"; FRAMES 0, CRC_ERRORS 1
pause_side       "record 51 (pause_side frame 1): bin 19, expected 22 +- 1"
                 and "bin and offset give 34033 Hz, the carrier is at
                 40040 Hz (allowed 2000 Hz)"
pause_retry      "record 53 (pause_retry frame 1): bin 6, expected 3 +- 1"
                 and "bin and offset give -26025 Hz, the carrier is at
                 -32400 Hz (allowed 2000 Hz)"
pause_stale      "record 55 (pause_stale frame 1): bin 22, expected 14 +- 1"
                 and "bin and offset give 38037 Hz, the carrier is at 8010 Hz
                 (allowed 2000 Hz)"
tmode_edge       "tmode_edge: frame 0 of tmode_edge (length 21, tick 176)
                 not received"; FRAMES 0
tmode_carrier    "record 6 (tmode_carrier frame 3): bin and offset give
                 16357 Hz, the carrier is at 19219 Hz (allowed 2600 Hz)"
===============  =========================================================

With the default of one failure the claims run stops with the full_tmode_13
line at 185,827 us. With +max_failures=100 it ran to 223 ms of simulated
time in 110 s, beside the tolerance run, which took 63 ms in 30 s. The
tolerance run's other failures are those of tmode_deviation above.

full_tmode_stale and pause_noise fail on the RTL of 6568f3f. We played the
claims run in the same way from a work tree at 6568f3f with this bench and
these case files (folder build/signoff/claims41 of that tree). Every other
check of the run passed, and the two cases gave:

================  ========================================================
case              failure, and the counters after it
================  ========================================================
full_tmode_stale  "full_tmode_stale: frame 0 of full_tmode_stale (length 12,
                  tick 1366) not received"; FRAMES 0, CRC_ERRORS 7,
                  NO_SYNC 10
pause_noise       "pause_noise: frame 0 of pause_noise (length 11, tick
                  150) not received"; FRAMES 1, CRC_ERRORS 2, NO_SYNC 5
================  ========================================================

The run ended at 247 ms of simulated time, in 138 s. On the RTL of c3742d9
both cases pass, and the sign-off bench check (`signoff run
signoff/makalu.toml --only design,bench -j 4`, folder build/signoff/bench41)
passed 16 of 16 items. Its claims run ended at 245 ms, in 120 s, within its
280 ms watchdog.

Frame queue unit bench
----------------------

The R5 case needs eight frames of 256 bytes queued together, which the
top-level bench cannot reach in its time. tests/queue/frame_queue_tb.sv
therefore drives the frame queue alone, in Icarus with the kit's models of
the clock gate and the two-port SRAM (`make queue-bench`, a few seconds). It
is written from the frame queue section of the host side and test logic
note, and plays both the demodulator and the host:

- Eight frames of 256 stored bytes end in eight consecutive cycles, each
  commit in the cycle of its frame's last staging write. Seven records fill
  462 of the 512 words, so the eighth (66 words) must wait.
- The seven released contexts take frames of 1, 2, 3, 127, 128, 253 and 255
  bytes over staging that still holds nonzero bytes of the first frames, so
  the padding is checked. Their commits queue behind the waiting one, and no
  commit may be done during 2,000 cycles without a host read.
- The host then reads every record at one byte every 46 cycles (20 MHz
  SPI). While the second byte of a word is out it reads the word after the
  head with fifo_rd_next, and it pops after the fourth byte.

Every cycle the bench checks that fifo_words follows commits and pops
exactly, that commit_done comes in commit order, equals frame_pulse and
finds room for its whole record. Each commit_done must come in exactly the
cycle that the engine's state table gives: W + 3 cycles after its request or
the previous commit_done, whichever is later, or W + 1 cycles after the first
cycle in which its record fits, if that is later still. The bench also
watches the FIFO's write port inside the unit. Every write must go to the
next word behind the visible ones, and none to a visible word. Every byte
the host reads must equal the byte written, header words and padding
included, and all 15 records must arrive. The seed is 5 unless +seed= gives
another, and seeds 1, 2 and 77 also passed.

The run at aa55434 (seed 5) printed:

=====================================  ==========
figure                                 value
=====================================  ==========
visible words while the eighth waits   462
host bytes read when room came         64
host bytes read at the eighth commit   65
cycles from room to commit_done        67
eighth commit_valid to commit_done     6,293
records / bytes compared               15 / 2,948
=====================================  ==========

`make queue-bench-bad` runs the bench on a copy of the frame queue whose
engine leaves ROOM at once, and passes only if the bench fails with a write
over a visible word. At aa55434 it stopped with "FIFO write to word 0
overwrites a visible word (head 0, 462 visible)". Both targets are part of
`make test`.

Not covered
-----------

- R3 asks for the claim-to-read latency, which no pin shows.
- R5 needs eight frames of 256 bytes queued together. Frames whose data
  overlap cannot all be received, so they must follow each other, which is
  at least 170 ms on air and about 50 s of simulation. The maxlen run checks
  one such frame, and the queue's wait for room is exercised only by the
  frame queue unit bench.
- The FIFO_WORDS_HI snapshot needs 256 or more words in the queue and is not
  exercised. The TICK and SWEEP snapshots are.
- A counter clear and an event in the same clk cycle cannot be aligned from
  the pins.
- Detections leave the correlator in adjacent cycles only from bins of
  one lane group, which spans 6 bins. Two hunting frames 3 to 5 bins apart
  now claim separate contexts and can do so in adjacent cycles, which is
  the R2 case, but no case sends such a pair. The review run checks two
  claims in one sweep, some 400 cycles apart.
- A merge window of 34 ticks in place of 40, counted from the last
  matching detection as in the design, passes every run. The strong frames
  are detected at least every 8 ticks through their preamble, sync word and
  data, so a sliding window never closes on them. R13's gap of 36 ticks
  would need a frame that is detected only at its two sync words, and no
  case has one.
- A context aborts under PAUSE once it is 1008 words behind, so none is
  ever held a whole ring behind.
- A detection in the cycle in which a tick ends, whose level equals the
  score it updates, needs cycle-exact placement that the pins do not give.
  Only the claim model checks that case (models note, claim fault 11). The
  stale-context release of the demodulator and the duplicate rule's choice
  between two holders are exercised by the claims run but not
  timed against a slot start or end in the same cycle.
- R6, R7 and R9 are layout findings and are checked by the flow.

Interface rows found by the interrupted run
-------------------------------------------

The first table of ports while the march owns the memories said that
contexts busy at the start stay busy and that the counters keep their
values. The interrupted run showed that the design does otherwise, and the
interface now says what the design does. The run checks the rows that
replaced that table as follows.

- A slot that has loaded its context when the march starts runs to its end
  on the ring words it has already read. If that is the frame's last slot,
  the frame is committed and its context released in the march, so
  status[7:0] and BUSY fall while FIFO_WORDS, FRAMES and irq rise. The
  march after the last load checks this. With the march 16, 32, 33, 40 and
  42 cycles after the fourth load the frame was committed in the same way,
  42 being the last cycle before the context goes idle, and with the march
  on any of the first three loads it stayed busy. Those positions are not
  in the run.
- The bytes of a record queued in the march are not checked, because
  FIFO_DATA reads 0 until rst_n, which empties the queue. A last slot that
  fails its CRC, or hunts to its limit, would count in CRC_ERRORS or
  NO_SYNC in the same way. That case is not run.
- A context that is busy at the start keeps its read pointer while TICK
  counts on, so once the writer is 1008 words ahead the overrun scan
  releases it and counts it in OVERRUNS. The march over traffic checks
  this. In the run at 40f1b15 the context was released at tick 1,667,
  1,007 words after the start at tick 660, and STATUS then read 0x07 with
  OVERRUNS 1.
- A context read in the first march cycle returns the word read before it.
  Only the march on the fourth load shows this, through a frame that stays
  busy.

Each new check failed once on a copy of the RTL made for the purpose
outside the repository, with the run as in the bench's list:

==========================================  ==============================================
change in the copy                          the run stopped with
==========================================  ==============================================
every read pointer of the demodulator       "context busy at the march start: status[7:0]
follows TICK while bist_own is set          0x01 at tick 1672, the march started at tick
                                            660"
overrun distance 960 in place of 1008       "context busy at the march start: released at
                                            tick 1619, 959 words after the march start,
                                            992 at the least"
no overrun_pulse from the scan while        "context busy at the march start, after the
bist_own is set                             release: register 0x04 reads 0x05, expected
                                            0x07", and OVERRUNS 0 for 1
a running slot returns to IDLE while        "march after the last load: status[7:0] 0x01
bist_own is set                             86 cycles after the start"
the frame queue copies one word more        "march after the last load: context idle
while bist_own is set                       223652 cycles after the release, 223651
                                            without the march"
frame_pulse masked by bist_own              "march after the last load: FIFO_WORDS 0x0005
                                            FRAMES 0, expected 5 and 1"
==========================================  ==============================================

Mutant survivors
----------------

On the RTL of 8e5070b the control draw read 13 of 20, one short of the
bar, with the survivors 91, 95, 98, 100, 102, 103 and 106. Mutants 91 and
98 act on one context each, and the claims run's earlier retries all fell
in context 7. full_tmode_wrap and full_tmode_first (claims run, above)
retry in contexts 2 and 0 after the ring has wrapped. We ran them on the
command's mutated netlist of that draw, built with the command's Verilator
options and this bench, with each case played alone:

=======  ==========================================  =========================================================
mutant   change                                      the case stopped with
=======  ==========================================  =========================================================
91       alternate start of context 2 never written  "full_tmode_wrap: frame 0 of full_tmode_wrap (length 12,
                                                     tick 2023) not received"
98       alternate bin of context 0 kept or          "full_tmode_first: frame 0 of full_tmode_first (length
         replaced on the inverted condition          12, tick 2023) not received"
=======  ==========================================  =========================================================

With no mutant both cases pass, and mutant 91 passes full_tmode_first and
mutant 98 full_tmode_wrap, as expected. full_tmode_wrap on seeds 15 and 19
also failed on mutant 91, and full_tmode_first on seeds 2, 4, 7 and 11 on
mutant 98.

Release 4.1's draw (sign-off at f1af6cd) reads 14 of 20 in control, with
mutant 90 proved equivalent and the survivors 95, 100, 102, 103, 105 and
110: mutant 105 is release 4.0's 106 and 110 its 109, renumbered by the
draw, and the others are those of release 4.0. None of the three cases that
release 4.1 adds catches a survivor.

Release 4.3's draw (run clean-82c45f4's sign-off) has the same control
figure and survivors. Over all modules it reads 25 of 30, with the
survivors 0, 4, 21, 29 and 30. The command now proves mutant 3 (the
alternate start never reset) equivalent, and mutant 30 takes its place.
Mutant 30 drops the claim's term from context 2's clear of the alternate,
which the alternate-bin proof shows can change no output (checks note,
Alternate bins).

The other survivors are still open:

- Mutant 103 (rtl/sample_in.sv:83, word_valid inverted as the load
  condition of i_pending and i_word) cannot change any output. word_data
  and word_iq change only in the cycle after a strobe edge, and word_valid
  is a one-cycle pulse that two edges of the synchronized strobe keep at
  least two cycles apart. The mutant loads the same values one cycle later,
  in the first cycle without word_valid, which is still before the next
  word that reads them, and it matches the design from reset. No sample
  source can catch it, including one that drives the bus away from the
  strobe, because only the flops of the word capture read the pads.
- Mutant 106 (rtl/demodulator.sv:414, the release and resume clear stuck at
  0 in the logic of synced_fine) writes a context's fine offset at a sync
  found in the same cycle as that context's release or resume. The value is
  read only while the context is synced, and the next sync writes it
  again. We did not find an input that makes the two coincide.
- Mutants 95, 100 and 102 were not looked at.

Release 3.0's RTL changed the draw again. On it, before full_tone_0, the
check read 25 of 30 and 13 of 20 (`signoff run --only design,bench,mutants
-j 3`, 2,363 s on the RTL of 29741ac; the retry fix of c00e037 left the
draw's changes and ids as they were). Two survivors lay in the new rules:

- Mutant 98 (rtl/scheduler.sv:275, the condition that keeps or replaces a
  context's alternate bin inverted) is planted in context 0 alone, so no
  alternate is ever kept there. full_tone_13 and full_tone_12 leave the
  tone's context in context 7. full_tone_0 releases context 0 just before
  the whole frame, so the tone takes it, and the frame is received only
  through the second hunt. On a copy of the RTL with the condition inverted
  for context 0 alone, the claims run stopped with "full_tone_0: frame 0 of
  full_tone_0 (length 11, tick 1526) not received"; on a copy with it
  inverted in every context, with the same line for full_tone_13 and
  full_tone_12. The design passes.
- Mutant 3 (rtl/scheduler.sv:273, the claim's term in the clear of the
  alternate stuck at 0 for context 2) cannot change any output. A claim
  takes only a free context, that is one not valid or released in the same
  cycle, a release clears the alternate, and an alternate is set only on a
  live context, so a context that is not valid holds none. ``make
  check-alternate`` proves both properties by induction (own checks note,
  Alternate bins). The command's prover did not find it, so the draw over
  all modules reads 25 of 30, 86.2% of the 29 that can differ, and the item
  is open on a 'tool:' row of the pending list.

Release 3.0's sign-off run read 25 of 30 and 14 of 20 (one proved
equivalent by the command), with the survivors 0, 3, 5, 21, 29 and 93, 95,
99, 101, 102, 109. The older survivors are those discussed below and in
earlier draws.

The sign-off mutant check draws 30 mutants over all modules and 20 in the
control logic. The scheduler's falling score and fixed bin (commit 66101e5)
changed the draw and its ids. Before the cases below the check read 25 of
30 and 13 of 20 on that RTL, short of both bars, and two of the survivors
lay in rules of the scheduler that no run observed. The claims run's
side_preamble and stale_preamble cases catch them:

- Mutant 98 (rtl/scheduler.sv:281, the condition of the score's fall
  inverted) lowers the score in every cycle except at a tick step and wraps
  it below 0, so a detection within 2 bins can pass it whatever its level.
  The command plants it in context 5 alone (the netlist's mux for that
  context's score), so side_preamble holds contexts 0 to 4 under PAUSE and
  lets the frame hunt in context 5. The weaker preamble in bin 12 then moves
  the tag after the frame's own bins in each sweep, and the frame is queued
  with bin 12 and level 176, where the design gives bin 10 and level 187.
  The first form of the case, with the frame in context 0, caught a copy
  that changed all eight scores but not the command's mutant.
- Mutant 3 (rtl/scheduler.sv:276, bit 1 of LIVE_TICKS inverted in the age's
  saturation) stops every age at 61, so ctx_live never falls and a hunting
  context is released only when its 96-chip hunt ends, 121 ticks after its
  claim. The design releases the context of stale_preamble in word 225.

We ran the claims run on two copies of the RTL made outside the repository,
one with the score's condition inverted for context 5 alone and one with
ages stopping at 61, built with the command's Verilator options and run as
the command runs it. Each stopped on the new check, and every other case of
the run passed on both:

=======  ===============================================================
mutant   the run stopped with
=======  ===============================================================
98       "record 41 (side_preamble frame 0): bin 12, expected 10 +- 1" at
         100,061 us, and "bin and offset give 244 Hz, the carrier is at
         -6406 Hz (allowed 4004 Hz)"
3        "stale_preamble: context released in word 253 of the case, after
         word 243"
=======  ===============================================================

With them the check meets both bars:

=====================  ===========  =====  =================================
draw                   caught       bar    note
=====================  ===========  =====  =================================
all modules            26 of 30     85%    86.7%
control                14 of 20     70%    70%, one of them proved equivalent
=====================  ===========  =====  =================================

These figures come from `signoff run signoff/makalu.toml --only mutants
--out build/signoff/mutants -j 6` at 94aba04 (1,028 s), in which the claims
run caught mutants 3 and 98. The same command at 20975f2, with the frame of
side_preamble in context 0, caught 26 of 30 and 13 of 20 (1,083 s): mutant
3 was caught and mutant 98 survived. Both runs drew mutants 109 and 110 in
the control draw, which the list of the earlier check did not hold. The
figures and survivors of the draw on the RTL before 66101e5 are in this
file's history at 7eec8bb.

Mutant 94 (rtl/sram_1p_64x64.sv:26, '~bist_own' stuck at 1 in the context
macro's functional enable) differs from the design only in the first clk
cycle of a march, before A_BIST_EN rises, and from done to rst_n. No slot
starts while the march owns the memories and a running slot has stopped
using the macro long before done, so only the first cycle matters. A slot
loads its four state words in the four cycles after its start, and the
capture register shows each word a cycle after the macro reads it. In the
design a read in the first march cycle is lost, and the macro's output
then holds the word before it, because the first march element only
writes. The slot therefore loads that older word in place of the rest. In
the mutant the read in the first cycle still happens, so the slot is one
word further on. A march that starts on the first load also takes away the
slot's ring read, and that slot never ends. On the second or third load
both copies load stale words. On the fourth load the mutant loads a whole
state and runs the slot as without the march. When that is the frame's
last slot, the mutant commits the frame during the march, while the
design, with word 2 in place of word 3, does not. The interrupted run
starts its last march in exactly that cycle. The mutant then fails on
status[7:0] falling, and with more failures allowed it also reads
FIFO_WORDS 5, FRAMES 1 and irq 1. A write in the first cycle of a store is
overwritten by the first march element, so the store cycles show nothing.

===  ===============================  ==========================================  ===========
id   place                            change                                      answer
===  ===============================  ==========================================  ===========
93   rtl/demod_decoder.sv:237         staging write also on a byte that fails     equivalent
                                      its code or length check
95   rtl/demodulator.sv:352           dm_req never reset                          equivalent
99   rtl/demodulator.sv:401           consume stuck at 0 in consume && overrun,   equivalent
                                      for overrun_pulse only
101  rtl/correlator_lane.sv:114       product_valid of lane 1 never reset         equivalent
102  rtl/sample_in.sv:83              i_word loaded when word_valid is low        equivalent
                                      instead of high
109  rtl/mbist.sv:180                 the last_op arm never taken for             equivalent
                                      wait_count
===  ===============================  ==========================================  ===========

In one line each:

- 93 rewrites the byte that the last staging write left, in the same lane
  of the same word.
- 95 leaves a request high only while the demodulator's gated clock is
  stopped, and the first gated edge after a claim clears it.
- 99 sets overrun_pulse on scan overrun or (consume and overrun), which is
  exactly what the design sets.
- 101 adds one accumulation whose sums the first products of every
  correlation clear before result_valid, which is reset, reads them.
- 102 loads i_word in a cycle in which word_data already holds the I word.
- 109 skips a clear of wait_count, which is already 0 whenever last_op
  enters DRAIN.

The arguments in full:

- 93: stage_wr_addr, stage_byte and stage_lane change only with a staging
  write, so they hold the most recent one. The extra write puts the same
  byte into the same lane of the same word, and no write has reached that
  word since, so the memory keeps its contents. While the march owns the
  memory the write port is gated, and the rst_n that ends the ownership
  resets the three registers. Before the first write after rst_n the extra
  write puts 0 into byte 0 of context 0, which every frame in context 0
  writes (its L field) before it can be committed.
- 95: dm_req runs on the demodulator's gated clock, which stops after rst_n
  while no context is busy. A request left high keeps reading row 0 of both
  ring banks in every cycle without a ring write, and the returns go only
  into the samples register and ring_done, on the same stopped clock. At
  the first gated edge after a claim the request clears, and its last return
  arrives two edges later. A slot start clears ring_done and asks for its
  own words, which return by its fourth load step, at most a cycle late for
  a ring write, so the samples register holds them when the engine starts,
  as it does without the mutant. Only a march that starts in those cycles,
  and so takes away the slot's own read, lets the slot run on the stale
  words, and the interface fixes nothing about what a slot does with stale
  words.
- 99: the pulse is set when (scan overrun and not (consume and overrun)) or
  (consume and overrun), which equals scan overrun or (consume and overrun),
  the mutant's expression. The release and the candidate logic keep the
  original term.
- 101: product_valid only enables the lane's sum clock, and it falls at the
  first clk edge of the reset because its input, the lane control, is
  reset. The one extra accumulation changes current, other and energy,
  which have no reset, are cleared by the first two products of every
  correlation (clear_pair on the T and C products of the first sample,
  clear_energy on the T product), and are read only with result_valid,
  which is reset.
- 102: i_word is used only when a Q word completes a pair. word_valid comes
  from an edge detector and is never high in two adjacent cycles, so the I
  word that set i_pending sits in word_data with word_iq 1 for at least one
  cycle with word_valid low before the Q word arrives, and the mutant loads
  the same value there.
- 109: wait_count is 0 at reset and changes only in DRAIN, which counts it
  from 0 to 3 and leaves as the 2-bit increment wraps it to 0. It is
  therefore 0 whenever last_op enters DRAIN, and the skipped clear would
  write the value it already holds.

The same arguments were first made at 40f1b15, where 99, 101, 102 and 109
were numbered 97, 99, 100 and 107. The decoder, the lanes, sample_in and
the march controller have not changed since, and neither have the lines of
the demodulator that mutants 95 and 99 touch. Mutant 90
(rtl/demodulator.sv:434, the consume arm of slot_pointer always taken) is
counted as equivalent by the command itself.

The four survivors of the draw over all modules are outside the control
bar. A memory fault cannot be planted from the pins, so the march's
compare for ring0 (0) and the context macro's part in the march (29) are
only ever seen with good memories, and the context macro's march port works
as well on the inverted clock (21), since the comparator still reads the
same solid data. Mutant 4 (rtl/spi_regs.sv:163, a constant of the SPI
register file's byte sequence, in the logic of tx_byte) lies on the line of
the earlier draw's survivor 3, an early load of the holding register that
would reach MISO only with byte boundaries some ten clk cycles apart, far
above 20 MHz. We have not analysed it again for this draw.

Release 1.1
-----------

Release 1.1 takes CRC_ERRORS out of LOSS. CRC_ERRORS counts as before, but
LOSS is set by LOST or OVERRUNS alone, so a CRC error never raises irq.
Release 1.1 read VERSION 0x02 and IDCODE 0x25742001, and its bench was a
patch in eco/ on the 1.0 bench. From release 2.0 that patch is part of the
bench, with VERSION 0x03 and IDCODE 0x35742001 in release 2.0, 0x04 and
0x45742001 in release 3.0, 0x05 and 0x55742001 in release 4.0 and 0x06 and
0x65742001 in release 4.1 (constants
CHIP_VERSION and IDCODE_VALUE). This section describes what the patch changed, and the runs
below were made at release 1.1.

The patch changes these expectations of the 1.0 bench:

- VERSION wherever a run reads it (resets, spi, interrupted) and IDCODE in
  every TAP data scan (resets, bist, interrupted).
- irq at the end of workload and tmode, and LOSS at each march start of the
  interrupted run, follow LOST and OVERRUNS only.
- The coding case of the errors run expects STATUS 0x00 after its CRC
  errors, in place of LOSS and irq.

It adds these checks at the pins:

- CONTROL is written to 0x05 (IRQ_LOSS set, IRQ_FIFO clear) as soon as the
  coding case, the full-load case of the workload run and the strong case
  start. From then until the case has drained, irq must not rise and every
  STATUS that the host agent polls must have LOSS clear. At the end LOST and
  OVERRUNS must read 0, CRC_ERRORS at least 2, 7 and 0, LOSS clear and irq
  low. The coding case carries a bad 3-of-6 code word and a failed CRC, and
  the full-load case seven cut frames. The workload's false detections all
  end in NO_SYNC, so none counts in CRC_ERRORS. In the strong run the four
  frames are each received once. Up to release 2.0 CRC_ERRORS read 1 there,
  from a context after frame 3 that found a false sync word in noise; with
  release 3.0's loops that context ends without sync and CRC_ERRORS reads 0.
  That count is what the case gives on the design, not a rule of the
  interface, so the strong run requires at least 0 and the other two cases
  carry the check of a CRC failure alone.
- In the errors run, with CONTROL 0x0D under PAUSE, the ninth stub counts
  in LOST while CRC_ERRORS and OVERRUNS are 0. STATUS must read 0x02, and irq
  must be high, fall when IRQ_LOSS is cleared and rise when it is set again.
  At the end of the run a write to LOST must clear LOST and leave OVERRUNS
  at 2, and STATUS and irq must then behave in the same way on OVERRUNS
  alone. A write to OVERRUNS must leave NO_SYNC, and STATUS must then read
  0x00 with irq low. The 1.0 run cleared OVERRUNS first and checked that
  LOST stayed.

The patch adds 21 us to the 127.0 ms that the runs simulate, and the FIGURE
lines print the same values as in 1.0.

Failures on the 1.0 RTL
~~~~~~~~~~~~~~~~~~~~~~~

We ran the patched bench on the 1.0 RTL from a copy outside the repository
whose design description names the 1.0 RTL and the patched bench, with
`signoff run signoff/makalu_1p1.toml -D build=COPY --only lock,design,bench
-j 4`. Seven runs failed, each on its first failed check, and tmode, ppm,
review and maxlen passed:

===========  ==============================================================
run          the run stopped with
===========  ==============================================================
workload     "full load: irq 1 with IRQ_FIFO clear, where LOST and
             OVERRUNS stay 0" at 7,052 us
resets       "first transfer after rst_n read 0x57 0x01"
bist         "after trst_n: IDCODE 0x15742001, expected 0x25742001"
spi          "reset value: register 0x01 reads 0x01, expected 0x02"
errors       "coding: irq 1 with IRQ_FIFO clear, where LOST and OVERRUNS
             stay 0" at 1,486 us
strong       "strong: irq 1 with IRQ_FIFO clear, where LOST and OVERRUNS
             stay 0" at 6,426 us
interrupted  "first transfers after rst_n in a write burst: register 0x01
             reads 0x01, expected 0x02"
===========  ==============================================================

With +max_failures=100 added to every run, the closing checks of the three
watched cases failed as well, for example "STATUS 0x02 after CRC errors
alone, expected 0x00", "full load: STATUS 0x02 with CRC_ERRORS 7 alone, LOSS
set" and "strong: CRC_ERRORS 1 alone, IRQ_LOSS set: irq 1, expected 0". Every
polled STATUS of those cases failed with "LOSS set where LOST and OVERRUNS
stay 0". The VERSION reads and IDCODE scans failed too, including the
register checks at the three march starts of the interrupted run ("in a
march: ID 0x57 VERSION 0x01 CONTROL 0x07 THRESHOLD 0x20").

The checks on LOST and OVERRUNS alone pass on both releases. So do the
expectations that follow LOST and OVERRUNS at the end of workload and tmode
and at the march starts, because CRC_ERRORS is 0 there. Each of them failed
on a copy of the 1.1 RTL with one change in its register file, run with
+max_failures=100 from our own Verilator build with the sign-off command's
options:

==========================================  ==============================================
change in the copy                          first failures
==========================================  ==============================================
LOSS without the LOST term                  errors: "LOST alone: STATUS 0x00, expected
                                            0x02", "LOST alone, IRQ_LOSS set: irq 0,
                                            expected 1"
LOSS without the OVERRUNS term              errors: "OVERRUNS alone: STATUS 0x00,
                                            expected 0x02"; interrupted: "context busy
                                            at the march start, after the release:
                                            register 0x04 reads 0x05, expected 0x07"
irq not masked by IRQ_LOSS                  errors: "LOST alone, IRQ_LOSS clear: irq 1,
                                            expected 0"
a write to LOST clears every counter        errors: "after a write to LOST: LOST 0
                                            OVERRUNS 0, expected 0 and 2"
a write to OVERRUNS clears every counter    errors: "after a write to OVERRUNS:
                                            OVERRUNS 0 NO_SYNC 0, expected 0 and 6"
LOSS also set by NO_SYNC                    tmode: "tmode, queue empty: irq 1, expected
                                            0"; workload: "workload: irq 1, expected
                                            0"; interrupted: "in a march: STATUS 0x07,
                                            expected 0x05"; errors: "STATUS 0x02 with
                                            LOST and OVERRUNS cleared, CRC_ERRORS 0"
==========================================  ==============================================

Sign-off figures of 1.1
~~~~~~~~~~~~~~~~~~~~~~~

`make eco-bench THREADS=4` passed all 16 bench items. Its runs took 69 s in
all (the 1.0 bench on the 1.0 RTL took 74 s in the same way), and the
sign-off check took 46 s. The check of bench, coverage and mutants, `signoff
run signoff/makalu_1p1.toml -D build=build/makalu_1p1 --only
lock,design,bench,coverage,mutants --out build/signoff/bench_1p1_full -j 4`
at 6e3239f, ended SIGNOFF PARTIAL with every check that it ran passed, in
26 min:

=====================  =========================  =========================
figure                 1.0                        1.1
=====================  =========================  =========================
mutants, all modules   26 of 30                   26 of 30
mutants, control       14 of 20                   14 of 20
lines                  98.0% (1,382 of 1,410)     98.0% (1,382 of 1,410)
branches               96.4% (543 of 563)         96.4% (543 of 563)
mutant check time      1,637 s (-j 3)             1,564 s (-j 4)
=====================  =========================  =========================

The survivors are the same ten as in 1.0 (0, 3, 21, 29, 93, 95, 97, 99, 100
and 107), so the arguments above still hold. No mutant of the draw lies in
the LOSS expression, the VERSION constant or IDCODE. Only the copies in the
table above test that logic.
