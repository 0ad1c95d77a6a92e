Plan
====

makalu-wmrx is a Wireless M-Bus collector receiver for the C and T modes,
built as a whole chip in IHP SG13G2. An external transceiver hands it 8-bit
I and Q words. The chip searches 32 frequency-offset bins for the preamble
tail and sync word of both modes, demodulates up to eight overlapping frames
from a 5 ms capture ring, checks every block CRC and queues finished frames
for a host on SPI. One 115 MHz core clock runs the receiver. Six SRAM macros
sit in a 64-pad ring, and the chip is tested by full scan and by a march BIST
behind a JTAG port.

The pins, registers and host protocol are in the interface note. This note
is the specification of the inside: units, arithmetic, memories, clocks,
test and floorplan.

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
capture_ring    two 512x64 banks, writer, claim and demodulator ports     ring0, ring1
channelizer     derotates each sample into the bins, integrates 4
                samples a bin, buffers the history writes
correlator      history macro, sweep sequencer, templates, LANES lanes,   history
                detection arbiter
scheduler       merges detections, holds 8 context tags, claims a
                context, fetches its start word
demodulator     time-shared datapath with timing and carrier loops,       context
                3-of-6 and NRZ decoding, CRC-16
frame_queue     per-context staging, commit engine, host FIFO             queue0, queue1
host_spi        SPI slave, byte handshake, registers, interrupt
jtag_tap        TAP controller, instruction register, BIST registers
mbist           March C- on all six macros, fail capture
test_ctrl       reset synchronizer and bypass, scan output muxes
==============  ========================================================  ===========

LANES (6 to 8) sets the size. Each lane serves four bins, so BINS =
4 x LANES and the bins span plus or minus 8 x LANES kHz. The value is set
from the first synthesis (see Sizes).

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
tick_valid                    in     pulse when a ring word is complete; same cycle
                                     as ring_wr_valid and the last smp_valid of it
ring_wr_valid, ring_wr_data   in     the ring word (64 bits, layout below)
tick_count[31:0]              in     number of the last complete ring word; it
                                     changes with tick_valid
ticks_written[7:0]            in     ring words written since rst_n, saturating
det_valid                     cor    pulse with one detection
det_bin[4:0], det_mode        cor    bin; 0 the T template, 1 the C template
det_level[7:0], det_tick      cor    level; tick D of the newest sample in the window
claim_req, claim_addr[9:0]    sch    claim read of one ring word
claim_grant                   ring   the request is taken this cycle
claim_data[63:0], _valid      ring   the word, two cycles after the grant
dm_req, dm_addr[9:0]          dem    read of words w and w + 1 (one from each bank)
dm_grant                      ring   the request is taken this cycle
dm_data[127:0], dm_valid      ring   {word w + 1, word w}, two cycles after the grant
ctx_valid[7:0]                sch    context holds a frame (also the BUSY flags)
ctx_ready[7:0]                sch    start word has landed; the demodulator may serve it
ctx_new[7:0]                  sch    not yet initialized by the demodulator
ctx_bin, ctx_level            sch    per context, 5 and 8 bits
ctx_start[31:0]               sch    per context, tick of the replay start word
ctx_start_word[63:0]          sch    per context, the start word itself
ctx_init[7:0]                 dem    pulse: context initialized, clears ctx_new
ctx_release[7:0]              dem    pulse: context free again
stage_wr_en, _addr, _data,    dem    staging write: queue0 word address 64 x context
_bm                                  + byte index / 4, 32-bit data, bit mask
commit_valid, commit_ctx      dem    pulse: a frame of this context is complete
commit_header0, _header1      dem    the record's two header words
commit_done, commit_done_ctx  fq     pulse: record copied, the context may be released
lost_pulse                    sch    a detection found no free context
crc_error_pulse               dem    a frame failed a CRC or a 3-of-6 code
overrun_pulse, nosync_pulse   dem    a context overran, or found no sync word
frame_pulse                   fq     a record entered the FIFO
threshold[7:0], rx_enable     spi    CONTROL and THRESHOLD register values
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

The strobe passes a two-stage synchronizer and its rising edge takes
sample_data and sample_iq, which are stable for 300 ns around it. Pairing
follows the interface note. Four complex samples make one ring word:

- bits 16j + 7 to 16j hold I of sample j, and bits 16j + 15 to 16j + 8 hold Q,
  for j = 0 to 3 in time order.

Capture ring
------------

The ring holds 1024 words in two banks. Word T lives in bank T mod 2 at row
(T mod 1024) / 2, so words w and w + 1 are always in different banks and one
cycle reads both. The ring is single-port. In each cycle it serves one
requester, in the order writer, claim, demodulator. The writer needs one
cycle a tick.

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
- Integration over the four samples of ring word T gives U and V (19 bits).
- Output h(k, T) = sat8((U + 256) >>> 9) for I and the same for Q, where
  >>> is an arithmetic shift and sat8 clips to -128..127.

The 32 outputs of tick T wait in a buffer and are written to the history in
the cycles that open the next tick, with the macro's bit mask.

Correlator
----------

The history holds 64 samples of each bin. Sample h(k, T) goes to word
16 k + (T mod 64) / 4, in the 16-bit field (T mod 4), I in the low byte.

After the samples of tick T are written, the sequencer reads all 16 x BINS
words, one a cycle, in the order group g = 0..3, word j = 0..15, lane
l = 0..LANES - 1, bin = g x LANES + l, so that each lane receives a word
every LANES cycles. The read capture register feeds every lane.

The templates cover 32 chips, that is 64 half-chip samples m = 0 (oldest) to
63 (tick T):

- T template: 11 x 01, then the T-mode sync word 0000111101.
- C template: 010101, then 0000111101, then 0101010000111101 (format A).

For chip values c (chip 1 = +1, chip 0 = -1), half-chip m has the phase
psi_m = (pi / 2) x sum of s over the half-chips before m + (pi / 4) s_m, where
s is the sign of the chip that holds the half-chip. Every psi_m is an odd
multiple of pi / 4, so the template sample is t_m = 5 (sign cos psi_m +
j sign sin psi_m), 4-bit signed.

A word of the history holds slots s = 4j to 4j + 3. Slot s holds tick t with
t = s mod 64, and its template index is m = (s - T - 1) mod 64.

Each lane forms, for its bin, with 8-by-4 multipliers:

- C_re = sum (h_I t_I + h_Q t_Q), C_im = sum (h_Q t_I - h_I t_Q), 18-bit, for
  each template,
- E = sum (h_I^2 + h_Q^2), 22-bit unsigned,
- P = C_re^2 + C_im^2, 36-bit unsigned, for each template.

A template detects when (P >> 4) > THRESHOLD x E. A full match gives
P / E = 3200, that is THRESHOLD = 200; noise alone gives about 3. The reset
value 0x60 asks for 48% of a full match. When both templates detect, the
larger P wins (T on a tie), and the bin gives one detection:

- det_tick = T, det_bin = k, det_mode = 0 for T and 1 for C.
- det_level: with x = P >> 4 (32 bits), level = 0 for x = 0, else
  8 floor(log2 x) + the three bits of x below its leading one.

No detection leaves the correlator while RX_EN is 0 or while fewer than 64
words have been written since rst_n. Detections of one sweep leave in bin
order, one a cycle.

The sweep time is counted from tick_valid to the last lane's decision; the
longest since rst_n is readable in the registers (SWEEP) and must stay under
572 cycles.

Scheduler
---------

The scheduler keeps each context's tag in flops: valid, ready, new, bin,
first tick, level, replay start and the start word. A detection matches a
context when the context is valid, |bin - tag bin| <= 2, and
0 <= D - first tick <= 40, in 32-bit modulo arithmetic. The window covers the
C template's match 32 ticks after the T template's, plus four ticks at each
end for a strong frame that matches a template shifted by a chip. The first
tick is never updated. A matching detection with a higher level updates the
tag's bin and level, and a weaker one is dropped. A detection that matches
nothing claims the lowest free context. With no free context it is dropped
and counted.

========  ============================================================
stage     work
========  ============================================================
S1        register one detection from the arbiter
S2        compare against all 8 tags and against claims in S3 and S4
S3        choose update, claim or drop; pick the free context, set valid
S4        write bin, first tick, level and new; compute the replay start
S5        claim read request to the ring, behind the writer
S6        ring address and enable registered at the macro
S7, S8    macro read and capture register; the word lands, ready is set
========  ============================================================

- The replay start is S = D - 71 (eight words before the 64-word window),
  or 0 while 71 or fewer words have been written since rst_n, so no context
  waits for a word that the writer will only reach a ring later.
- S4 marks the context as needing a start word. A claim reader sends these
  to the ring, lowest context first, in any cycle that the writer leaves
  free, so a writer cycle delays a claim by one cycle and stalls nothing
  else.
- ready is set when the start word lands and cleared with valid on release.
  The demodulator serves only ready contexts, so it never initializes from a
  previous frame's tag or start word.

Demodulator
-----------

One datapath serves the contexts in turn. A slot serves one ready context
whose next two ring words have been written, chosen round robin. A slot
loads the context's eight state words from the context macro, reads two ring
words (the first slot of a frame takes the first from the start word
register), processes their eight raw samples, and stores the state. A slot
takes at most 45 cycles.

First slot (ctx_new): read pointer = ctx_start, NCO phase 0, fine offset 0,
integrator empty, window length 4, hunt state. The demodulator pulses
ctx_init.

Raw samples (exact):

- The NCO step is 328 bin - 164 (BINS - 1) + fine, 16 bits, per raw sample.
  Each raw sample is derotated as in the channelizer (8-bit phase index,
  17-bit u and v), then the phase steps.
- A half-chip value sums the derotated samples of one window. A window is
  normally 4 samples, or 3 or 5 once after a timing correction. The value
  kept is the sum >>> 8 (12 bits, saturating).

Half-chips alternate between the first (a) and the second (b) half of a chip.

- In-chip discriminator D = b_Q a_I - b_I a_Q; the chip is 1 when D > 0.
- Boundary discriminator B = a_Q b'_I - a_I b'_Q, with b' the previous chip's
  second half.
- Timing: on a chip that differs from the one before, the error is +B for a
  chip 1 and -B for a chip 0. A positive error adds 1 to a counter, a
  negative one subtracts 1. At +2 the next window is 3 samples (the windows
  were late), at -2 it is 5, and the counter returns to 0.
- Carrier: R = b_I a_I + b_Q a_Q. The error is -R for a chip 1 and +R for a
  chip 0. The fine offset steps by +1 for a positive error and -1 for a
  negative one, within plus or minus 328 (4 kHz). The header reports the
  fine offset >>> 2, saturated to 8 bits.

Chips:

- Hunt: chips shift into a register. When the last 12 chips are
  010000111101, the sync word has ended. The arrival tick is the number of
  the ring word that holds the last raw sample of that chip. After 96 chips
  without it the context is released and NO_SYNC counts it.
- Mode: the next 16 chips decide the mode (interface note). In T mode they
  are the first 16 data chips.
- T mode: six chips form a 3-of-6 code word, two code words a byte, high
  nibble first. An invalid code word fails the frame.
- C mode: eight chips form a byte, MSB first.

Blocks: the L field is the first byte. Format A has a first block of 10
bytes and blocks of 16, each followed by its CRC, and L + 1 data bytes in
all (L of 9 or more). Format B counts L + 1 bytes including CRCs: bytes 0 to
9 and up to byte 125 form the first CRC's block, ending with its CRC at
bytes 126 and 127 or at the frame's end; a longer frame has a third block
with its own CRC (L of 12 or more). The CRC register starts at 0 for each
block, and the two bytes after a block must equal its complement, high byte
first. Data bytes go to staging at once. When the last CRC passes, the
demodulator sends the commit with both header words, marks the context as
committing (it needs no more slots) and releases it on commit_done. A CRC
or code failure releases the context and pulses crc_error_pulse.

The context is aborted at the start of any slot whose read pointer the
writer has passed by 1008 words or more.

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
periods later, so the holding register is stable whenever it is loaded.
The SPI domain's reset follows the interface note: a clk-domain flag,
cleared by rst_n and set once spi_cs_n has been seen high, enables the SPI
domain, and spi_cs_n high holds the shift state in reset.

JTAG and BIST
-------------

The TAP lives on tck and is reset by trst_n alone. BIST_START toggles a tck
flop; the toggle crosses to clk through a two-stage synchronizer and sets
the BIST ownership flop, which rst_n clears. So rst_n alone always returns
the macros to their functional ports, and the flop can never come up set.

The march runs March C- on all six macros at once: w0 up; r0 w1 up; r1 w0
up; r0 w1 down; r1 w0 down; r0 down, with solid data. The two-port macros
write through port A and read through port B. The comparator reads each
macro's capture register two cycles after the read. The first failing
address of each macro is kept. A_BIST_EN changes only with both enables low
for a cycle on each side. The status crosses to tck as held data, qualified
by the synchronized done flag.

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
each chain's change of clock tree passes a lockup latch. In capture each
domain is pulsed alone at its own functional rate. Crossings keep a bound of
one core period (set_max_delay with -ignore_clock_latency, and hold cut),
never a clock group.

========  =========  =======  ====================================
mode      test_mode  scan_en  other
========  =========  =======  ====================================
func      0          0
shift     1          1
capture   1          0
bist      0          0        BIST ownership flop set
========  =========  =======  ====================================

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

The macros take 0.802 mm2 (three 784.48 x 191.34 um, one 784.48 x 64.36 um,
two 685.49 x 219.77 um). The standard-cell area, the cell count and the LANES
value come from the first synthesis and are recorded in the runs.
