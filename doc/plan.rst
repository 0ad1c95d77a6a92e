Plan
====

makalu-wmrx is a Wireless M-Bus collector receiver for the C and T modes,
built as a whole chip in IHP SG13G2. An external transceiver hands it 8-bit
I and Q words. The chip searches 24 frequency-offset bins for the preamble
tail and sync word of both modes, demodulates up to eight frames from a 5 ms
capture ring, checks every block CRC and queues finished frames for a host
on SPI. One 115 MHz core clock runs the receiver. Six SRAM macros sit in a
64-pad ring, and the chip is tested by full scan and by a march BIST behind
a JTAG port.

The pins, registers and host protocol are in the interface note. This note
is the specification of the inside: units, arithmetic, memories, clocks,
test and floorplan. The unit notes at the end give each unit's cycle plan
and the details that verification needs; where they are more precise than a
section here, they rule.

Rates
-----

At 1.6 Mwords/s and 115 MHz a new input word arrives every 71.875 cycles, so
575 cycles hold exactly:

- 8 input words, which are 4 complex samples at 800 kS/s,
- one 64-bit capture ring word,
- one half-chip at 100 kchip/s, which is one decimated sample per bin,
- one correlator sweep over every bin and both templates.

We call this period a tick. The word clock is not locked to clk, so a tick
starts at every eighth accepted word rather than on a cycle count. The word
rate may be 100 ppm off and the synchronizer moves a strobe by up to two
cycles, so every unit budgets its work against the shortest tick, 572
cycles. The tick counter (32 bits, from 0 after rst_n) numbers the ring
words and is the arrival time that tags each frame.

Units
-----

==============  ========================================================  ===========
unit            job                                                       memory
==============  ========================================================  ===========
sample_in       synchronizes the strobe, pairs I with Q, builds ring
                words, counts ticks
capture_ring    two 512x64 banks, writer and demodulator ports            ring0, ring1
channelizer     derotates each sample into the bins, integrates 4
                samples a bin, writes the history
correlator      history macro, sweep sequencer, templates, LANES lanes,   history
                detection arbiter
scheduler       merges detections, holds 8 context tags, claims a
                context
demodulator     time-shared datapath with timing and carrier loops,       context
                3-of-6 and NRZ decoding, CRC-16
frame_queue     per-context staging, commit engine, host FIFO             queue0, queue1
host_spi        SPI slave, byte handshake, registers, interrupt
jtag_tap        TAP controller, instruction register, BIST registers
mbist           March C- on all six macros, fail capture
test_ctrl       reset synchronizer and bypass, status pad mux
==============  ========================================================  ===========

LANES (6 to 8) sets the size. Each lane serves four bins, so BINS =
4 x LANES and the bins span plus or minus 8 x LANES kHz. The first synthesis
set LANES to 6 (see Sizes), so the chip has 24 bins across plus or minus
48 kHz.

The SRAMs sit behind the wrappers sram_1p_512x64, sram_1p_64x64 and
sram_2p_512x32, clock gates behind clock_gate (sg13g2_slgcp_1 with the test
enable on scan_en) and synchronizers behind sync_bit and reset_sync. Each
wrapper registers every read data bit in one capture flop at the macro pin,
and the functional logic and the march comparator both read that register.

Unit boundaries
---------------

Signals between units inside makalu_core. All are on clk unless named
otherwise. A pulse is high for one cycle.

============================  =====  ==============================================
signal                        from   meaning
============================  =====  ==============================================
smp_valid, smp_i, smp_q       in     pulse with one complex sample (8-bit each)
tick_valid                    in     pulse when a ring word is complete
ring_wr_valid, ring_wr_data   in     the ring word (64 bits, layout below)
tick_count[31:0]              in     number of the newest complete ring word; it
                                     changes with tick_valid
ticks_written[7:0]            in     ring words written since rst_n, saturating
history_write_*               chan   one bin's new sample for the history
det_valid                     cor    pulse with one detection
det_bin[4:0], det_mode        cor    bin; 0 the T template, 1 the C template
det_level[7:0], det_tick      cor    level; tick D of the newest sample in the window
dm_req, dm_addr[9:0]          dem    read of words w and w + 1 (one from each bank)
dm_grant                      ring   the request is taken this cycle
dm_data[127:0], dm_valid      ring   {word w + 1, word w}, two cycles after the grant
ctx_valid[7:0]                sch    context holds a frame (also the BUSY flags)
ctx_ready[7:0]                sch    tag complete; the demodulator may serve it
ctx_new[7:0]                  sch    not yet initialized by the demodulator
ctx_bin, ctx_level            sch    per context, 5 and 8 bits
ctx_start[31:0]               sch    per context, tick of the replay start word
ctx_init[7:0]                 dem    pulse: context initialized, clears ctx_new
ctx_release[7:0]              dem    pulse: context free again
ctx_synced[7:0]               dem    the context has found its sync word
ctx_live[7:0]                 sch    the context was claimed, had its window moved
                                     or was retried in the last 63 ticks
ctx_last[9:0]                 sch    per context, low bits of the replay start of
                                     the last detection that claimed it or moved
                                     its window, or of its retry's tick
ctx_ended[7:0]                dem    the synced context's frame has ended
ctx_alternate[7:0]            sch    the hunting context holds an alternate bin
ctx_retry[7:0]                dem    pulse: hunt again at the alternate bin
stage_wr_en, _addr, _data,    dem    staging write: queue0 word address 64 x context
_bm                                  + byte index / 4, 32-bit data, bit mask
commit_valid, commit_ctx      dem    pulse: a frame of this context is complete
commit_header0, _header1      dem    the record's two header words
commit_done, commit_done_ctx  fq     pulse: record copied, the context may be released
lost_pulse                    sch    a detection found no free context
crc_error_pulse               dem    a frame failed a CRC, its L field or a 3-of-6
                                     code past a T-mode first byte
overrun_pulse, nosync_pulse   dem    a context overran, or found no sync word
frame_pulse                   fq     a record entered the FIFO
threshold[7:0], rx_enable,    spi    CONTROL and THRESHOLD register values
pause
sweep_max[9:0]                cor    longest sweep since rst_n, in cycles
bist_own                      mbist  the march owns every macro
============================  =====  ==============================================

Each unit that holds a macro passes that macro's march port through its own
ports, named after the macro: for a single-port macro NAME_bist_en,
NAME_bist_men, NAME_bist_wen, NAME_bist_ren, NAME_bist_addr, NAME_bist_din,
NAME_bist_bm and NAME_dout (the capture register); for a two-port macro
NAME_bist_en, NAME_bist_wr_en, NAME_bist_wr_addr, NAME_bist_wr_data,
NAME_bist_rd_en, NAME_bist_rd_addr and NAME_dout. NAME is ring0, ring1,
history, context, queue0 or queue1. Every unit with a clock gate takes
scan_en.

Sample input
------------

The strobe passes a two-stage synchronizer, and its rising edge takes
sample_data and sample_iq into capture flops. The synchronizer and the edge
register run through reset, so a rise taken at or before the edge that
releases the core is masked and every later one is a word, from the first
cycle after reset on. The bus is stable for 300 ns
around the strobe, so the pads feed nothing but those flops. Pairing follows
the interface note. Four complex samples make one ring word:

- bits 16j + 7 to 16j hold I of sample j, and bits 16j + 15 to 16j + 8 hold Q,
  for j = 0 to 3 in time order.

Capture ring
------------

The ring holds 1024 words in two banks. Word T lives in bank T mod 2 at row
(T mod 1024) / 2, so words w and w + 1 are always in different banks and one
cycle reads both. The ring is single-port. The writer takes its cycle once a
tick, and the demodulator has every other cycle.

- A context never reads a word that has not been written.
- A context aborts, with an overrun count, when the writer is 1008 or more
  words ahead of its read pointer, so within 16 words of catching it from
  behind.

Channelizer
-----------

The arithmetic below is exact, and the reference model follows it bit for
bit.

Complex sample n (counted from 0 after rst_n, modulo 2^16) is derotated into
each bin k = 0 to BINS - 1. The phase is a 16-bit fraction of a turn:

- theta_k(n) = n x (328 k - 164 (BINS - 1)) mod 2^16.
- The hardware forms it from one accumulator: theta_0 = n x (-164 (BINS - 1))
  and theta_{k+1} = theta_k + n x 328, both modulo 2^16.
- Bin k is centred on (k - (BINS - 1) / 2) x 4003.9 Hz.

The phasor comes from a quarter-wave table of 65 entries,
Q(i) = floor(127 sin(2 pi i / 256) + 0.5) for i = 0 to 64, indexed by the top
8 bits p of theta: sin = Q(p) for p in 0..64, Q(128 - p) for 65..127, and the
negatives for the second half; cos(p) = sin(p + 64).

- Derotation by e^{-j theta}: u = x_I cos + x_Q sin, v = x_Q cos - x_I sin,
  17-bit signed.
- Integration over the four samples of ring word T gives U and V.
- Output h(k, T) = sat8((U + 256) >>> 9) for I and the same for Q, where
  >>> is an arithmetic shift and sat8 clips to -128..127.

Each output is written to the history as it is formed, with the macro's bit
mask, in the cycles that open the next tick.

Correlator
----------

The history holds 64 samples of each bin. Sample h(k, T) goes to word
16 k + (T mod 64) / 4, in the 16-bit field (T mod 4), I in the low byte.

After the samples of tick T are written, the sequencer reads the history in
rounds of 8 cycles. Lane l takes its word in slot l of a round, so a lane
receives a word every 8 cycles and does one complex multiply-accumulate a
cycle (4 samples against each template). With fewer than 8 lanes the spare
slots leave the macro idle. The read capture register feeds every lane.

The templates cover 32 chips, that is 64 half-chip samples m = 0 (oldest) to
63 (tick T):

- T template: 11 x 01, then the T-mode sync word 0000111101.
- C template: 010101, then 0000111101, then 0101010000111101 (format A).

For chip values c (chip 1 = +1, chip 0 = -1), half-chip m has the phase
psi_m = (pi / 2) x sum of s over the half-chips before m + (pi / 4) s_m, where
s is the sign of the chip that holds the half-chip. Every psi_m is an odd
multiple of pi / 4, so the template sample is t_m = 5 (sign cos psi_m +
j sign sin psi_m), 4-bit signed. A word of the history holds slots s = 4j to
4j + 3. Slot s holds tick t with t = s mod 64, and its template index is
m = (s - T - 1) mod 64.

For its bin, a lane forms

- C_re = sum (h_I t_I + h_Q t_Q), C_im = sum (h_Q t_I - h_I t_Q), 18-bit, for
  each template,
- E = sum (h_I^2 + h_Q^2), 22-bit unsigned,

and one detection arbiter, shared by all lanes, forms P = C_re^2 + C_im^2
(36-bit unsigned) for each template and compares. A template detects when
(P >> 4) > THRESHOLD x E. When both detect, the larger P wins (T on a tie),
and the bin gives one detection:

- det_tick = T, det_bin = k, det_mode = 0 for T and 1 for C.
- det_level: with x = P >> 4 (32 bits), level = 0 for x = 0, else
  8 floor(log2 x) + the three bits of x below its leading one.

A full match at a bin centre gives P / E = 3200, that is THRESHOLD = 200, and
noise alone about 3. The correlation is coherent over 320 us, so a frame
2 kHz from a bin centre (the bin edge) loses up to 7 dB: the reference model
measured 35 to 46 there. THRESHOLD therefore resets to 0x20 (32), which
catches a frame at any offset. The cost is false detections in other bins
and in a frame's own data, which the scheduler absorbs or the demodulator
releases (below).

No detection leaves the correlator while RX_EN is 0 or while fewer than 64
words have been written since rst_n. Detections of one sweep leave in bin
order, one a cycle. The sweep takes 523 + 5 LANES cycles from tick_valid to
the last decision (553 at LANES = 6), within the shortest tick of 572.

Scheduler
---------

The scheduler keeps each context's tag in flops: valid, ready, new, bin,
level, score, age, replay start and the tick of the last detection that
matched it. A context hunts until the demodulator finds its sync word and is
synced from then on.

- A detection matches a hunting context when abs(bin - tag bin) <= 2,
  D - claim tick <= 121 (a retry counts as a claim) and
  0 <= D - last tick <= 63, and a synced context when
  abs(bin - tag bin) <= 13 and 0 <= D - last tick <= 40. The own bins of a
  T-mode frame away from a bin centre can go quiet for over 40 ticks in a
  long preamble, hence the longer hunting window. An FSK frame with
  50 kHz deviation is detected up to 12.5 bins from its centre, so a synced
  frame takes its tones. A hunting context does not, and takes nothing past
  the last word its hunt reaches, so the next frame's own detections are
  never taken by a context that a committed frame's last detections, a
  tone, a side bin or noise claimed. The window slides with every matching
  detection within 2 bins.
- A synced context that the demodulator has marked ended (its frame's chips
  have turned weak, or its sync word has come again in the data) absorbs
  nothing. It still takes detections within 2 bins while its window is
  open, but they move neither the window nor the age.
- Where a detection matches several contexts, the lowest one within 2 bins
  is used, or else the lowest one.
- While the context hunts, a matching detection within 2 bins whose level
  is above the tag's score writes bin, level and score. The score falls one
  level a tick, or stays while PAUSE is set, so the bin follows the frame's
  strongest detections of the last few ticks. From the sync word on, bin and
  level are fixed. Every other matching detection is dropped.
- A detection that matches nothing claims the lowest free context. With no
  free context it is dropped and LOST counts it. It is kept as the alternate
  of a hunting context within 13 bins, with its bin, level and replay
  start. Once that context's hunt fails it is retried as if the alternate
  had claimed it then: it hunts again from the alternate's start at the
  alternate's bin, and its window and hunt span run from the retry.
- A context is live while fewer than 63 ticks have passed since a detection
  claimed it or moved its window, or since it was retried. The demodulator
  releases a hunting context that is not live once its replay has passed
  the word 63 ticks after that detection (ctx_last), and uses the fine
  offset, live and level to settle two contexts that find one sync word.

========  ============================================================
stage     work
========  ============================================================
S1        register one detection from the arbiter, form D - 71
S2        compare against all 8 tags and against the detection in S3
S3        update, claim or drop; a claim writes valid and the whole tag
S4        the replay start is clamped; ready is set in the next cycle
========  ============================================================

- The replay start is S = D - 71 (eight words before the 64-word window),
  or 0 while 71 or fewer words have been written since rst_n, so no context
  waits for a word that the writer will only reach a ring later.
- ready is set once the tag is complete and cleared with valid on release.
  The demodulator serves only ready contexts, so it never starts from a
  previous frame's tag.
- A release and a claim in one cycle: the release acts first, and the claim
  may take the context just released.

Demodulator
-----------

One datapath serves the contexts in turn. A slot serves one ready context
whose next two ring words have been written, chosen round robin. It loads
the context's state from the context macro, reads two ring words, processes
their eight raw samples, and stores the state. A slot takes at most 45
cycles, so eight busy contexts get far more than the one slot a tick that
each needs. The first slot of a frame reads its words like any other.

Raw samples are derotated by the context's NCO (step 328 bin - 164 (BINS - 1)
+ fine per raw sample, with the bin read at each slot start) and summed over
half-chip windows of 4 samples, or 3 or 5 once after a timing correction.
Two half-chips a and b make a chip, decided by the discriminator
D = b_Q a_I - b_I a_Q (chip 1 when D > 0). The timing loop uses the boundary
discriminator between a chip and the one before, and the carrier loop the
in-chip rotation R = b_I a_I + b_Q a_Q, on chips that follow a transition
alone, so that a deviation other than 50 kHz does not bias it. The timing loop is of second order:
each chip the sign of the timing error steps a rate and the window timing,
with higher gains while the context hunts than once it has the sync word, so
it follows chip rates from 90 to 110% of 100 kchip/s. The unit note gives the
exact rules.

- Hunt: when the last 12 chips are 010000111101, the sync word has ended,
  and the arrival tick is the ring word that holds the chip's last raw
  sample. After 96 chips without it, or once the context is not live and its
  replay has passed the word 63 ticks after its last detection, the context
  is released and NO_SYNC counts it, unless it holds an alternate bin and
  hunts again there.
- Duplicates: a context whose sync end lands within 2 ticks of a synced
  context's is the same frame. Each synced context keeps the size of its
  fine offset at its sync (abs(fine >>> 2), in header units). The new
  context takes the frame from a holder that is not committing when its own
  fine offset size at the sync is smaller than the holder's. A context that
  hunted under 16 chips before its sync counts its size as 127, since its
  carrier loop has hardly moved, so a context claimed after a frame's sync
  word takes no frame from one that hunted longer. With equal
  sizes it takes the frame when it is live and the holder is not, or when
  its level is higher and it is live or the holder is not. The holders are
  then released. Otherwise the new context is released itself. Neither
  release counts, so a frame reaches the queue once however many contexts
  locked onto it, and from the context nearest its carrier.
- Ended frames: past the sync word a chip is weak when abs(D) >> 8 lies
  under half its average at the sync word. Each context averages its own
  weak-chip rate (8 bits, 255 for a weak chip and 0 otherwise, step 1/8,
  cleared when the context starts). A synced context whose rate passes 64,
  or whose data chips show 01 and the sync word, is marked ended and
  absorbs no more detections.
- Mode: the next 16 chips decide the mode (interface note). In T mode they
  are the first 16 data chips.
- T mode: six chips form a 3-of-6 code word, two code words a byte, high
  nibble first. An invalid code word fails the frame, except in the first
  byte: a first byte that is no 3-of-6 code means that the sync word was
  found in noise, and the context hunts on from there, with the hunt's
  chip count at 0, no counter pulse, and its synced and ended flags and
  weak-chip rate cleared. C mode: eight chips form a byte, MSB first.
- Blocks: format A has a first block of 10 bytes and blocks of 16, each
  followed by its CRC (L + 1 data bytes, L of 9 or more). Format B counts
  L + 1 bytes including CRCs, with a first CRC after byte 125 or at the end
  and a third block after it (L of 12 or more, not 128 or 129). The CRC
  starts at 0 for each block, and the two bytes after a block must equal its
  complement, high byte first.
- Data bytes go to staging at once. When the last CRC passes, the
  demodulator sends the commit with both header words and releases the
  context on commit_done. A CRC, L field or code failure other than that of
  a T-mode first byte releases it and counts CRC_ERRORS.

Frame queue
-----------

queue0 holds 64 words of staging for each context, enough for the longest
frame (256 stored bytes). queue1 is the 512-word FIFO. The commit engine
serves commits in the order they came. It waits until the FIFO has room for
2 + ceil(length / 4) words, then copies the two header words and the payload
from staging, and only then moves the FIFO's visible write pointer and
pulses commit_done and frame_pulse. Both macros are two-port on clk: the
writer on port A, the reader on port B.

Host side
---------

The SPI slave shifts on spi_sclk. Each complete byte crosses to clk by a
toggle and a two-stage synchronizer. The clk side decodes it, performs the
register access, and leaves the next read byte in a holding register that
the SPI side loads at the next byte boundary, at least seven spi_sclk
periods later, so the holding register is stable whenever it is loaded. A
clk-domain flag, cleared by rst_n and set once spi_cs_n has been seen high,
enables the SPI domain, and spi_cs_n high holds the shift state in reset.

JTAG and BIST
-------------

The TAP lives on tck and is reset by trst_n alone. BIST_START raises a
request for one tck period after Update-DR; the request crosses to clk
through a two-stage synchronizer, and its rising edge sets the BIST
ownership flop, which rst_n clears. So rst_n alone always returns the macros
to their functional ports, and the flop can never come up set.

The march runs March C- on all six macros at once: w0 up; r0 w1 up; r1 w0
up; r0 w1 down; r1 w0 down; r0 down, with solid data. The two-port macros
write through port A and read through port B. The comparator reads each
macro's capture register two cycles after the read. The first failing
address of each macro is kept. A_BIST_EN changes only with both enables low
for a cycle on each side. One pass takes 5,125 cycles. The status crosses to
tck as held data, qualified by the synchronized done flag.

Clocks, resets and modes
------------------------

========  =========  =======  ========  ========
clock     func       shift    capture   bist
========  =========  =======  ========  ========
clk       8.695 ns   40 ns    8.695 ns  8.695 ns
spi_sclk  50 ns      40 ns    50 ns     50 ns
tck       100 ns     100 ns   100 ns    100 ns
========  =========  =======  ========  ========

The three clocks are asynchronous in func and bist. In shift the tester
drives clk and spi_sclk with one waveform, so they are timed as related, and
the chain that changes clock tree passes a lockup latch. In capture each
domain is pulsed alone at its own functional rate. Crossings keep a bound of
one core period (set_max_delay with -ignore_clock_latency, and hold cut),
never a clock group. The constraints note lists every crossing and
exception.

========  =========  =======  ====================================
mode      test_mode  scan_en  other
========  =========  =======  ====================================
func      0          0
shift     1          1
capture   1          0
bist      0          0        BIST ownership flop set
========  =========  =======  ====================================

Test
----

Every flop except the TAP's is scanned. The scan stage of the flow stitches
eight chains of equal length by placement, each in its own horizontal band,
entering on sample_data[k] and leaving on status[k]. Synthesis folds the
status mux's tied-low scan inputs, so the scan stage puts one mux back at
each status pad, selected by test_mode. The SPI domain's flops sit together
at the tail of one chain behind one lockup latch (sg13g2_dllrq_1, open while
clk is low). A synchronizer's first stage is always followed on the chain by
its second stage, so no chain ends on one. The chain order is written out by
scripts/chain_order.py.

Memories
--------

============  ================================  ===========  ===================
instance      macro                             orientation  job
============  ================================  ===========  ===================
ring0, ring1  RM_IHPSG13_1P_512x64_c2_bm_bist   R90          capture ring
history       RM_IHPSG13_1P_512x64_c2_bm_bist   MX           correlator history
context       RM_IHPSG13_1P_64x64_c2_bm_bist    R0           demodulator state
queue0        RM_IHPSG13_2P_512x32_c2_bm_bist   R270         staging
queue1        RM_IHPSG13_2P_512x32_c2_bm_bist   R270         host FIFO
============  ================================  ===========  ===================

Instance paths: u_core.u_capture_ring.u_ring0.u_macro and u_ring1,
u_core.u_correlator.u_history.u_macro, u_core.u_demodulator.u_context.u_macro,
u_core.u_frame_queue.u_queue0.u_macro and u_queue1. A_DLY and B_DLY are tied
to 1, as the macro datasheet asks.

Sizes
-----

The first synthesis of the whole chip (flow/makalu/synth.tcl, slow corner,
buffers and ties left out) counted:

========  ============  ==================
LANES     logic cells   logic area (um2)
========  ============  ==================
6         34,906        547,058
7         36,392        575,814
8         37,839        602,494
========  ============  ==================

LANES = 6 comes nearest the estimate of 31,000, so the chip has 6 lanes and
24 bins. The estimate was low. The scheduler, demodulator and detection
arbiter came out two to three times their planned sizes, so the planned size
of the chip is about 35,000 logic cells. The scheduler and demodulator rules
of releases 2.0 and 3.0 bring it to 37,780 (RTL freeze).

The macros take 0.802 mm2 (three 784.48 x 191.34 um, one 784.48 x 64.36 um,
two 685.49 x 219.77 um). Our utilization is standard-cell area (no fill or
decap) plus macro area over the core less the 250 x 250 um keep-out. The
floorplan section gives the core edge that 52% of it needs.

Floorplan
---------

The core edge is 1,808 um (a core of 1,807.68 x 1,806.84 um on whole sites
and rows), inside a die of 2,508 um, since the pad ring takes 350 um a side. Cells
and macros of the final database then fill 52.4% of the core less the
keep-out, and 49.1% at the scan stage, before the clock trees, repairs,
hold buffers and antenna diodes add about 105,000 um2. The floorplan
check holds both to 52 +- 3%.

The pads follow the inherited pinout, 16 a side: the sample bus west, SPI,
interrupt and status east, JTAG and test pins north, clock and reset south.
The macros sit on the core edges with their pins towards the logic and 40 um
halos: the ring banks stacked on the west edge with a wiring channel between
them for the sample bus, the history on the south edge with its pins up to
the lanes, the context macro on the north edge with its pins down to the
demodulator, and the queue banks on the east edge below the keep-out. The
keep-out for the process monitor is the last 250 um of the core in x and y,
with no cells and no wires on Metal1 to Metal5.

Every SRAM input has an antenna diode (sg13g2_antennanp) beside its pin,
and every gate that an SRAM output drives has one at its side. The layout
counts a diode only from the metal that joins it to the gate, and an SRAM's
own wire takes up to 41% of an input's ratio, so a diode 40 um away at the
halo's edge does not protect the pin. Rows therefore reach into each halo
on the pin edge and stop 3 um from the macro, which leaves the kit's 1.8 um
of PWell (NW.b1) between the macro's NWell and the row cells': beside the
ring and queue banks each row alongside the macro runs on to it, and along history and
context three rows cross the halo. Their rails run on from the cut rows.
They hold only the pin diodes, which an exclusive region keeps there, and
the rest of each halo stays free of cells.

The power grid has Metal1 rails, TopMetal1 and TopMetal2 straps and a
TopMetal core ring tied to the six VDD/VSS pad pairs. History and context
get Metal5 straps across their upright Metal4 supply stripes. The turned
ring and queue macros get vertical TopMetal1 straps on their pin geometry,
one VDD strap inside the pin-edge strip, with stacked vias down to Metal4.

The specification allows a static drop of 2% a rail at 1.25 times full-load
power, full load being all contexts busy. The static drop is the supply
current times the grid resistance, and at a fixed supply the current is the
power over the voltage, so the drop scales with power as long as the current
keeps its spread over the grid. A drop of at most 2% at 1.25 times full-load
power is therefore at most 2% / 1.25 = 1.6% at full-load power, and the
sign-off IR check holds each rail to 1.6% at the power of a full-load
workload. The chip is signed off flat, so no part of the limit goes to
another level.

The full-load workload is the first phase of the bench's workload run. It
plays the full_load case, in which seven cut frames and one whole frame hold
all eight contexts while the whole frame is on air and the demodulator
serves them. The run prints FIGURE full_load_from_ns and FIGURE
full_load_to_ns around ticks 1121 to 1383 of the case, and sign-off takes
the power from that window only. The run also prints FIGURE
full_load_busy_least, the fewest contexts that status[7:0] shows busy in
the window, and fails unless it is 8. The chained frames of the same run
never hold more than two contexts, so they are left out of the power.

Sign-off names
--------------

- One level, makalu, flat: the RTL top is makalu (pads) around makalu_core,
  so the chip's timing is the flat timing. Configuration signoff/makalu.toml
  includes the locked signoff/makalu.limits.toml.
- Modes func, shift, capture, bist. Clocks clk, spi_sclk, tck. One SDC a mode
  under constraints/.
- The bench top is makalu_tb. Its workload run prints FIGURE sweep_cycles,
  FIGURE frames_lost and the power window (FIGURE full_load_from_ns,
  full_load_to_ns and full_load_busy_least), and its BIST run FIGURE
  bist_cycles.

RTL freeze
----------

The RTL froze at commit 27cbd5f. At that commit the ten bench runs reached
97.8% of the RTL's lines and 95.2% of its branches (sign-off coverage
check, no exclusion). A later RTL change needs a reason from a report, a
review or a failing test, and its commit message names it.

One change followed, at commit 44cd60c: the bench's first-cycle access check
after rst_n found that sample_in dropped a strobe rising in the first cycle
after reset, because its synchronizer came out of reset high. The
synchronizer now runs through reset (Sample input).

Two more followed during closure:

- Review R19 (commit dfee24d). A frame absorbed by a context that the
  previous frame's last detections had claimed reported that detection's
  bin. Until its sync word is found, a context took the bin of a matching
  detection of another frame, at a cost of 9 flops. R22 replaced this rule.
- The march's ownership of the memories (commit cb9483c). A host that read
  FIFO_DATA during a march got march data and removed queue bytes, and
  detections on march data claimed contexts that were never served. SPI
  writes, queue fetches and claims are now gated while the march owns the
  memories (Interface, Ports while the march owns the memories).

Release 1.1 changed LOSS, VERSION and IDCODE by an ECO. The later releases
change the context rules of the Scheduler and Demodulator sections, each
for a finding of the design review:

- Release 2.0 (commit 9f4a2d7), for R22: a frame reached a context that
  another detection had claimed and was lost or queued with a bin up to 12
  bins from its own. It adds some 780 cells to synthesis.
- Release 3.0, for R23: frames were lost where every context was busy,
  after a frame cut short and after a PAUSE (run record of release 3.0,
  Cause). It also makes the timing loop second order and the fine offset
  step by 4. Together these add some 1,700 cells to synthesis (37,780 logic
  cells against 36,099).
- Release 4.0 (commits 80cdf65, 6568f3f, c3742d9 and c64818f), for R24:
  frames were still lost or queued a bin or more off under full load,
  after a frame cut short and after a PAUSE. It changes the stale release,
  the duplicate test, the end of a synced frame, the retry and the T-mode
  first byte, and reads VERSION 0x05. Together these add some 1,900 cells
  to synthesis (39,640 logic cells against 37,780).
- Release 4.1 (commits 89bb0f3, 580c20f and 9f1e316), for R25: a T-mode
  frame's own context was retried at a tone when its own bins went quiet in
  a long preamble, a context claimed after a sync word took the frame 9 kHz
  off, and off the nominal deviation bin and offset lay up to 3.5 kHz from
  the carrier. It lengthens a hunting tag's window to 63 ticks, counts a
  short hunt as the largest offset at a duplicate sync, steers the carrier
  loop on chips after a transition alone, and reads VERSION 0x06.

.. include:: plan_frontend.rst

.. include:: plan_scheduler.rst

.. include:: plan_demodulator.rst

.. include:: plan_host_test.rst

.. include:: models.rst
