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

A watchdog ends every run that overruns its time, and the first failed check
ends the run. The bench reaches nothing inside the design, overrides no
parameter and writes no file.

Runs
----

========  ==============================================  ==============================  ==========
run       main checks                                     cases                           covers
========  ==============================================  ==============================  ==========
workload  eight chained frames received, FIGURE lines     workload                        throughput
tmode     T mode with two blocks at the nominal rate      tmode
resets    each reset alone, first access after each       short_c                         R11, R12
bist      march through the TAP, rst_n after it           short_c                         R10, R11
spi       registers, snapshots, queue bursts, irq         spi_pair
errors    coding and CRC errors, claims, LOST, overrun    coding, pause_head, pause_tail  R11
ppm       word rate 100 ppm fast and slow, jitter         short_t, short_c                R8
review    C frames with seven contexts busy, two claims   r1_a_*, r1_b_*, r2, c_header    R1, R2
strong    strong frame at sub-chip shifts                 strong_shift                    R13, R15
maxlen    every header field of a 256-byte frame          maxlen                          R4
========  ==============================================  ==============================  ==========

Every run checks the records it receives, FRAMES, and LOST and OVERRUNS
where they must stay 0. CRC_ERRORS and NO_SYNC are not required to be 0,
because contexts that false detections start end in them. In detail:

- workload plays eight frames of mixed modes and the shortest lengths, at
  offsets 12 kHz apart, each starting in the postamble of the one before.
  All must be received with LOST 0. It prints FIGURE frames_lost, the
  expected frames not received, and FIGURE sweep_cycles from the SWEEP
  registers, which must stay under 572.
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
- ppm runs the word rate 100 ppm fast and 100 ppm slow with 10 ns of strobe
  jitter, and checks reception, the sweep and the tick count.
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
  with other noise. From 80 ticks before each frame's arrival tick to 40
  after it exactly one context may be claimed (R13), each frame must be
  received once, and the arrival ticks must agree within 2 (R15). A context
  that a frame's last detections claim after its commit hunts without sync
  and is allowed.
- maxlen checks every header field of a frame of 256 stored bytes, with bin
  and offset within 500 Hz of the true carrier. The carrier loop moves the
  fine offset by one 12.2 Hz step a chip, so the 2,000 chips of the frame
  leave it ample time to settle. The frame lies 1.2 kHz from its bin centre,
  so an offset left at 0 fails.

The runs simulate 104 ms together, which took 35 to 47 s on one thread of
the shared machine, depending on its load.

Cases
-----

model/gen_cases.py writes the cases of the specification's reference model
(tmode, cmode_a, cmode_b, workload, maxlen, crcfail, strong_c, collide), and
model/gen_bench_cases.py the ones that the bench needs beyond them. Both take
the bin grid from the model and keep every carrier within 44 kHz of nominal.
`python3 model/run_model.py` must show that the model receives what every
case file expects.

A stub is the shortest pattern that the T template matches (11 chip pairs and
the sync word). It claims a context but carries no frame. At THRESHOLD 0x60 a
stub is detected only in its own bin, from 4 ticks before the end of its sync
word to 8 ticks after. Two stubs at once therefore claim two contexts when
they lie more than 13 bins apart, and stubs 96 ticks apart leave each other's
40-tick window. Pairs use bins 2 and 21, where both stubs first pass 0x60 in
the tick that ends their sync words. At bins 1 and 22 one of them passes it
four ticks early, in an earlier sweep.

=============  =========================================================
case           contents
=============  =========================================================
short_c        one C-mode frame, format A, L = 9
short_t        one T-mode frame, L = 9
spi_pair       C format A (L = 14) then C format B (L = 14)
coding         T-mode frame with an invalid code word, then a C-mode frame
               whose second block fails its CRC
pause          four stub pairs at bins 2 and 21, 128 ticks apart, the
               first ending its sync words in tick 65, then a ninth stub at
               bin 12; played from the first sample after rst_n and cut
               where the first pair is 1018 words behind and the second 896
r1_a, r1_b     three stub pairs 96 ticks apart and a seventh stub, then a
               C-mode frame of format A or B at bin 12; cut 24 ticks after
               the frame, some 700 words behind the first stub
r2             a stub pair ending in one tick, then a C-mode frame
c_header       C format A (L = 9) at bin 12, sent from its last three
               preamble pairs
strong_shift   four identical C-mode frames at amplitude 124
=============  =========================================================

The runs that use stubs set THRESHOLD to 0x60. model/gen_bench_cases.py runs
the model on each of its cases as the bench plays it, with no demodulator
slot while PAUSE holds the head, and also at THRESHOLD 10% above and below.
It rejects a case unless the frames are received once, BUSY and LOST match
the run's checkpoints, PAUSE sees exactly eight claims, the frame's
C-template detection joins its own context, the overruns are as expected and
the R2 pair claims in one sweep. For pause it requires both claims of the
first pair before word 72, with replay start 0. For c_header it requires that the T
template detects nothing at the three thresholds. The T template reaches
half a full match at the frame's sync word and about 0.8 of the C
template's value where the C-mode sync word ends, so 0x6D lies between the
two with some 10% on each side.

In the workload chain, frames 2, 5 and 7 are absorbed by a context that a
detection in the last ticks of the frame before claimed, 9 bins away, after
that frame's context had been released. The context retags to the frame's
own bin before its sync word (Scheduler and capture ring, Merge rule), so
the case expects the bin of every frame's own carrier (16, 4 and 10 for
those three). model/test_receiver.py checks that the model's bin and offset
of every workload record lie within 1 kHz of the carrier, and that the
check fails without the retag.

Not covered
-----------

- R3 asks for the claim-to-read latency, which no pin shows.
- R5 needs eight frames of 256 bytes queued together. Frames whose data
  overlap cannot all be received, so they must follow each other, which is
  at least 170 ms on air and about 50 s of simulation. The maxlen run checks
  one such frame, and the queue's wait for room is not exercised.
- The FIFO_WORDS_HI snapshot needs 256 or more words in the queue and is not
  exercised. The TICK and SWEEP snapshots are.
- A counter clear and an event in the same clk cycle cannot be aligned from
  the pins.
- Two detections of different frames cannot leave the correlator in
  adjacent cycles, because frames within 13 bins share a context and a lane
  group spans 6 bins. The review run checks two claims in one sweep.
- A context aborts under PAUSE once it is 1008 words behind, so none is
  ever held a whole ring behind.
- R6, R7 and R9 are layout findings and are checked by the flow.

Some faults of the sign-off mutant check change nothing that a test at the
pins can see:

- A memory fault cannot be planted from the pins. The march's fail flags,
  first-fail addresses and compare logic are therefore only ever seen at 0,
  and the context macro's march port works as well on the inverted clock,
  since the comparator still reads the same solid data.
- A second, early load of the SPI holding register between the steps of a
  read would reach MISO only with byte boundaries some ten clk cycles apart,
  which is far above 20 MHz.
- A flop on a gated clock or a pulse register that loses its reset keeps at
  most a stale request or accumulator through rst_n, which the next sweep or
  slot overwrites before any output uses it.
- Logic that restores a value it already holds: the march's wait counter is
  0 whenever DRAIN starts, a staging write on a failed byte repeats the last
  byte written, and the I word register reloads the same word between
  strobes.
- The context macro's enable does not need the march gate after the march
  starts, because no slot starts while the march owns the memories.
- Two overruns in one cycle, one found by the scan and one at a slot start,
  need a tick to end between a context's selection and its slot start while
  another context is exactly 1008 words behind. The pins cannot align that.
- A reset synchronizer whose first stage keeps no reset releases the clk
  domain one cycle early. At the pins this shows as a word whose strobe
  rises in the first cycle after the release being taken, which the
  interface asks for and the resets run checks.
