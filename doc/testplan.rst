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
  noise of a few codes, and it can place the first strobe in the first clk
  cycle after rst_n.
- The SPI host runs mode 0 at 20 MHz. It takes spi_miso on the rising edge
  after the one that launched it, so the bits of a read byte are taken on the
  same edges that carry the host's own byte. It checks that spi_miso is 0
  before every transfer, during the command byte and during the dummy byte.
- The JTAG master runs at 10 MHz, changes TMS and TDI after the falling edge
  of tck and takes TDO before the rising edge. Every instruction scan checks
  the captured 0001.
- The host agent polls STATUS, BUSY and FIFO_WORDS in one burst, reads the
  whole queue in one burst and parses the records.

A record is matched to an expected frame by length, mode and stored bytes,
in any order. Of identical frames, the one nearest in time is taken. The bin
and the arrival tick must then lie within the tolerances that the case file
gives, and the level must be at least the least value that a detection at the
lowest THRESHOLD of the run can give. A record that matches nothing, a frame
that never arrives and a frame that arrives twice all fail. Each BUSY read is
checked against status[7:0] over the same transfer, and the tick counter is
checked exactly against the number of words sent whenever the source stops.

A watchdog ends every run that overruns its time, and the first failed check
ends the run. The bench reaches nothing inside the design, overrides no
parameter and writes no file.

Runs
----

=========  ========================================================  =======================  ===============
run        checks                                                     cases                    covers
=========  ========================================================  =======================  ===============
workload   every frame received with good bytes; FIGURE frames_lost   workload
           and FIGURE sweep_cycles (under 572); FRAMES; irq follows
           LOSS; tick count
modes      T mode and C mode format A at nominal rate; FRAMES and     tmode, cmode_a
           LOST; sweep within the tick; irq; tick count
resets     first sample word in the first cycle after rst_n (exact    short_c                  R11, R12
           tick count) and an SPI read 100 ns after it; trst_n in a
           data scan and in an instruction scan, then IDCODE on the
           next tck edge; rst_n in a FIFO burst (the rest reads 0,
           the next transfer reads every reset value); rst_n in
           mid-reception, then the same frame from the first cycle;
           spi_cs_n raised in a read, in a command and in a write
           burst
bist       IDCODE, bypass on 1111 and on unused codes; BIST_STATUS    short_c                  R10, R11
           before a pass; two passes, one with a second start and
           trst_n in it; done, no fail flag, addresses 0, cycles
           against the bench's own count; FIGURE bist_cycles; STATUS
           bit 2 through the march and after it; rst_n, no claim
           before the frame, frame received; rst_n in a march stops it
spi        reset value of every address; writes, burst writes,        spi_pair
           writes to read-only and unused addresses; STATUS fill bit;
           TICK and SWEEP snapshots; irq with IRQ_FIFO and IRQ_LOSS;
           a FIFO burst cut in a byte removes nothing more and the
           next burst crosses the record boundary; empty queue reads
           0; RC clear by a write
errors     invalid 3-of-6 code word and failed CRC counted, nothing   coding, pause_head,
           queued, LOSS and irq, clear; under PAUSE four stub pairs    pause_tail
           fill all eight contexts, a ninth stub counts in LOST, and
           after PAUSE clears exactly the first pair overruns
ppm        word rate 100 ppm fast and 100 ppm slow with 10 ns strobe  short_t, short_c          R8
           jitter; frames received, sweep within the tick, tick count
review     under PAUSE three stub pairs hold six contexts and C-mode  r1_head, r1_tail, r2      R1, R2
           frames of formats A and B claim the last two with nothing
           lost and are received with their modes; a stub pair whose
           sync words end in one tick claims two contexts in one
           sweep
strong     one strong frame at shifts of 0, 3/8 and 5/8 chip and     strong_shift             second review
           again with other noise: never two contexts at once, each                            cases 1 to 3
           received once, arrival ticks within 2 of each other
maxlen     every header field of a frame of 256 stored bytes,         maxlen                   R4
           including the offset against the true carrier (2 kHz)
=========  ========================================================  =======================  ===============

Own cases
---------

model/gen_bench_cases.py writes the cases that the bench needs beyond those
of model/gen_cases.py. It uses the same frame builder, channel and record
format. A stub is the shortest pattern that the T template matches (11 chip
pairs and the sync word): it claims a context but carries no frame. Offsets
lie within 0.15 bin of a bin centre.

============  ==========================================================
case          contents
============  ==========================================================
short_c       one C-mode frame, format A, L = 9
short_t       one T-mode frame, L = 9
spi_pair      C format A (L = 14) then C format B (L = 14)
coding        T-mode frame with an invalid code word, then a C-mode frame
              whose second block fails its CRC
pause         four stub pairs at the band edges 128 ticks apart, then a
              ninth stub; cut where the first pair is 1018 words behind
r1            three stub pairs, then C format A and C format B; cut 12
              ticks after the C-template detection of format B
r2            a stub pair ending in one tick, then a C-mode frame
strong_shift  four identical C-mode frames at amplitude 124
============  ==========================================================

The runs that use stubs set THRESHOLD to 0x60, so that each stub is detected
only in its own bins.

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
- The merge of two detections of different frames in adjacent cycles cannot
  occur, because frames closer than 12 bins share a context and a lane group
  spans 6 bins. The review run checks two claims in one sweep.
- R6, R7 and R9 are layout findings and are checked by the flow.
