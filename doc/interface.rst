Interface
=========

makalu-wmrx receives Wireless M-Bus frames of the T and C modes from an
external sub-GHz transceiver and hands them to a host over SPI. The
transceiver delivers 8-bit I and Q words on a strobed bus. Frames are found
in 24 frequency-offset bins, demodulated by up to eight contexts at once and
queued with their arrival time until the host reads them. This note gives
what is seen at the pins and in the registers. Internal structure is in the
plan.

Pins
----

All signal pads are 1.2 V core-side cells of the kit's I/O library.
Inputs use the plain input pad and outputs the 16 mA output pad. We assume a
10 pF board load on each output.

======================  =====  ======  ==========================================
pin                     dir    side    function
======================  =====  ======  ==========================================
clk                     in     south   core clock, 115 MHz
rst_n                   in     south   chip reset, active low, asynchronous
sample_data[7:0]        in     west    sample word; scan inputs in test mode
sample_strobe           in     west    rises once for each sample word
sample_iq               in     west    1 for an I word, 0 for a Q word
spi_sclk                in     east    SPI clock, up to 20 MHz, idle low
spi_cs_n                in     east    SPI chip select, active low
spi_mosi                in     east    SPI data in
spi_miso                out    east    SPI data out, 0 when not selected
irq                     out    east    interrupt, active high, level
status[7:0]             out    east    context busy flags; scan outputs in test mode
tck                     in     north   JTAG clock, up to 10 MHz
tms                     in     north   JTAG mode select
tdi                     in     north   JTAG data in
tdo                     out    north   JTAG data out, launched on the falling tck edge
trst_n                  in     north   JTAG reset, active low, asynchronous
test_mode               in     north   1 selects scan (shift and capture)
scan_en                 in     north   1 shifts the scan chains
======================  =====  ======  ==========================================

The remaining 32 pads are supplies: six core VDD/VSS pairs (two north, two
south, one east, one west) and twenty I/O supply pads.

Clocks
------

clk, spi_sclk and tck are asynchronous to each other. Every signal that
crosses between them is synchronized or held stable under a handshake.

Resets
------

========  =====================================  ===========================================
reset     what it resets                          release
========  =====================================  ===========================================
rst_n     the clk domain, the SPI domain, and     clk domain: two clk edges after rst_n rises
          the TAP's instruction (to IDCODE)
                                                  SPI domain: see below
spi_cs_n  the SPI shift state (high level)        the falling edge of spi_cs_n
trst_n    the JTAG TAP alone                      at once, next tck edge is valid
========  =====================================  ===========================================

rst_n returns every register of the core to its reset value, stops a running
march test, and returns all memories to their functional ports. It does not
clear the memories. After rst_n the chip ignores detections until 64 ticks
(320 us) of samples have been written, so that history left from before the
reset, or from a march test, cannot start a frame. A frame whose sync word
ends before the 64 ticks have been written may be lost, or queued with bin
and offset more than 2 kHz from its carrier. The tick counter restarts at 0.

The SPI domain stays in reset after rst_n ends until spi_cs_n has been seen
high, and leaves reset on the next falling edge of spi_cs_n. So a reset that
ends in the middle of a transfer ignores the rest of that transfer, and the
next transfer works. spi_cs_n must stay high for at least 100 ns before the
first transfer after rst_n, and for at least 50 ns between transfers.

spi_cs_n high resets the SPI shift state alone: the bit count, the shift
registers and the transfer's command. Registers are not touched.

trst_n resets the TAP to Test-Logic-Reset with IDCODE selected. It does not
stop a march test that is running. A march test's result stays readable.
rst_n returns the TAP's instruction to IDCODE and ends a start request, but
leaves its state machine alone. So a TAP whose state is unknown at power-up,
because trst_n was left high, cannot start a march on its way to
Test-Logic-Reset.

While a domain is in reset its port accepts nothing: sample words are
ignored, spi_miso reads 0 and MOSI bits are ignored, and TDO is 0.

In test mode (test_mode = 1) the reset synchronizer is bypassed, rst_n acts
directly on every flop of the core, and spi_cs_n resets nothing.

Sample bus
----------

Each word is 8 bits, two's complement. The transceiver sends I and Q words
alternately at 1.6 Mwords/s, so complex samples arrive at 800 kS/s. The word
rate may be 100 ppm off nominal and is not locked to clk.

- sample_data and sample_iq are stable from 300 ns before to 300 ns after
  each rising edge of sample_strobe. The strobe is high for at least 100 ns
  and low for at least 100 ns.
- The strobe is synchronized on chip (two clk stages), so a word is taken
  3 to 4 clk cycles after the strobe rises. A strobe that rises while the clk
  domain is in reset is ignored, and one that rises in the first clk cycle
  after the release is taken.
- A complex sample is an I word (sample_iq = 1) followed by a Q word
  (sample_iq = 0). A Q word that does not follow an I word is dropped. An I
  word that follows an I word replaces it.
- Every four complex samples form one capture-ring word, and one tick. Ring
  word T holds complex samples 4T to 4T + 3, counted from the first sample
  after rst_n. The tick counter holds the number of the newest complete ring
  word, so it reads 0 until the second word is complete.

Received frames
---------------

The chip receives the T mode (meter to other, 3-of-6 coding, frame format A)
and the C mode (meter to other, NRZ, frame formats A and B) at a nominal
100 kchip/s with plus or minus 50 kHz deviation, within the limits given
below. A chip of 1 is the upper frequency. Frames may arrive at any offset
within plus or minus 48 kHz of the nominal carrier, and up to eight may be
in progress at once.

- Every block CRC is checked (CRC-16, polynomial 0x3D65, initial value 0,
  final complement). A frame with a failing CRC, or with an invalid 3-of-6
  code, is dropped and counted in CRC_ERRORS. A T-mode first byte that is
  no 3-of-6 code is the exception: the sync word before it is taken to be
  noise, and the context hunts on (Registers).
- A frame is queued only once all its blocks have passed. Its stored bytes
  are the frame's bytes from the L field on, with every CRC removed. The
  longest stored frame has 256 bytes.
- A detection that finds no free context is counted in LOST. Where a tone
  of the frame took the last free context, that context hunts the frame
  again at the frame's own bin once its hunt at the tone has failed, so
  eight frames in progress are received although their tones claim
  contexts too. A context keeps the detections of its own bins for 63 ticks
  after the last one until its sync word, so a T-mode frame whose own bins
  go quiet in a long preamble keeps its context.
- A frame that the correlator detects only in the bins of its tones, and
  none within 2 bins of its carrier, is not received. This happens to
  T-mode frames at 80 kHz deviation away from a bin centre and to frames off
  the chip rate near the edges of the band (Reception limits).
- A context that falls too far behind the writer (the capture ring holds
  5.12 ms) aborts its frame and counts it in OVERRUNS. This does not happen
  under any load that the chip is specified for.
- The demodulator decides the mode from the 16 chips that follow the T-mode
  sync word: 0101010000111101 is C mode format A, 0101010011001101 is C mode
  format B, and anything else is T mode.

Reception limits
~~~~~~~~~~~~~~~~

The value column below gives the specification's limits. The figures beside
them come from the reference model (model/receiver.py), which follows the
chip's arithmetic bit for bit, measured with the script of commit c9ff98a
on the model of commit 9f1e316 (receiver.py sha1 7763abd77afb), run from
model/:

::

    python3 reception_limits.py

The run sent 6,310 frames on 4 workers in 589 s. Every frame had L = 20, random bytes, carrier
phase and start (within 8 chips), and was sent alone in Gaussian noise of 3
codes rms on I and on Q. Amplitudes are in codes of the 8-bit samples. Each
row of the script holds settings (an amplitude, a chip rate or a deviation)
with a fixed count of frames each. Within a setting, every value given as a
range is drawn uniformly, and so is the carrier:

- near a centre: within 0.1 bin of the centre of a random bin,
- at an edge: within 0.1 bin of a random edge between two bins,
- any offset: anywhere within plus or minus 48 kHz.

The chip rate is drawn within 100 ppm of nominal and the deviation is
50 kHz unless the setting gives others. The modes take turns, so a setting
of all three modes holds T, C format A and C format B frames in equal
numbers, and a C-mode setting formats A and B in equal numbers. A frame is
received when a record holds its stored bytes and its mode. The seeds are
fixed, so the run repeats.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - limit
     - value
     - frames received of those sent
   * - weakest frame, near a centre
     - amplitude 15 (5 times the noise rms)
     - all modes, amplitude 8 to 20: 90 of 90 each, amplitude 6: 75 of 90
   * - weakest frame, any offset
     - amplitude 20
     - all modes, amplitude 15 to 50: 90 of 90 each; at an edge, amplitude
       20 to 120: 90 of 90 each
   * - chip rate, T mode, near a centre
     - 90 to 110% of 100 kchip/s
     - amplitude 40, 2, 3, 4, 6, 8 and 10% fast and slow: 60 of 60 each;
       rate drawn from 90 to 110%, amplitude 40 to 100: 300 of 300
   * - chip rate, C mode, near a centre
     - 100 kchip/s within 3%
     - amplitude 40, 2 and 3% fast and slow: 60 of 60 each; beyond the
       limit, 4% fast 60 and slow 59, 6 and 8% 60 each, 10% fast 59 and
       slow 58 of 60
   * - deviation, near a centre
     - plus or minus 20 to 80 kHz
     - all modes, amplitude 40, 20, 25, 40, 50, 60, 70 and 80 kHz: 60 of 60
       each; beyond the limit, 85 kHz: 30 of 60, 90 kHz: 0 of 60

The other rows of the run measure frames off the nominal deviation away
from a bin centre, among them the T-mode tolerance of EN 13757-4 (below):

======================================================  ===========  ================  ==============
row                                                     amplitude    received of sent  detected/lost
======================================================  ===========  ================  ==============
all modes, 40 kHz deviation, any offset                 40 to 100    600 of 600        none lost
all modes, 80 kHz deviation, any offset                 40 to 100    545 of 600        0 of 55
T mode, 90 to 110% chip rate, 50 kHz, any offset        40 to 100    300 of 300        none lost
T mode, 90 to 110% chip rate, 40 to 80 kHz, any offset  40 to 100    524 of 600        0 of 76
T mode, 80 kHz deviation, at an edge                    60 to 100    285 of 400        0 of 115
======================================================  ===========  ================  ==============

A lost frame counts as detected when the model made a detection within 2
bins of its carrier's bin from 8 ticks before to 40 ticks after the end of
its sync word. No frame lost in the rows of the second table had one. The
correlator's templates are those of 50 kHz deviation at 100 kchip/s, and at
a high deviation, the more so off the chip rate, the frame correlates best
in a bin of one of its tones. The other lost frames were detected and then
not received: all 15 lost at amplitude 6, 3 of the 4 C-mode frames lost at
4 and 10%, all 30 lost at 85 kHz and 50 of the 60 at 90 kHz.

The T-mode chip rate limit held for every frame of the run, near a centre
and at any offset. A random run is no proof, and near the edges of the band
a frame off the chip rate can be detected in its lower tone's bins alone
and lost: the tolerance run's tmode_slow_top (T mode at 92.3% of the chip
rate, +47.54 kHz) is lost on the RTL. The C-mode chip rate is met within
its limit of 3%, and beyond it frames were lost at 4% and 10%.

EN 13757-4 (physical layer of mode T) allows a T-mode meter a chip rate of
100 kchip/s plus or minus 10 kchip/s and a deviation of plus or minus 40 to
80 kHz. The receiver does not meet that tolerance in full, and this is a
listed miss (design review, R25). At the nominal chip rate it receives
every frame from 20 to 80 kHz deviation near a bin centre, but at 80 kHz
away from a bin centre, and off the chip rate at 40 to 80 kHz, frames are
lost as the second table shows, and so are frames off the chip rate near
the band edges that only their tone's bins detect. The correlator has no cycles for a third
template, since its sweep takes 553 of the shortest tick's 572 cycles. We
have not read the standard's C-mode tolerances, so the C-mode limits above
are not checked against it.

Frame queue
-----------

Each queued frame is a record of 32-bit words: two header words and then the
stored bytes, four to a word, the first byte in bits 7:0. The last word is
padded with zeros. A frame of n stored bytes takes 2 + ceil(n/4) words. The
queue holds 512 words, so eight frames of the longest length do not fit at
once. A finished frame waits for room while its context stays busy, and
no frame is lost as long as the host keeps reading.

Header word 0:

=======  ============  ==========================================================
bits     field         meaning
=======  ============  ==========================================================
8:0      length        stored bytes, 1 to 256
10:9     mode          0 T mode, 1 C mode format A, 2 C mode format B
15:11    bin           offset bin in which the frame was demodulated, that of
                       one of the frame's own detections (0 to 23)
23:16    offset        fine frequency offset found by the demodulator, signed,
                       in units of 48.83 Hz (800 kHz / 2^14) from the bin centre
31:24    level         level of the detection that last set the bin before the
                       sync word, 8-bit pseudo-logarithm (see the plan)
=======  ============  ==========================================================

Bin k is centred on (k - 11.5) x 4003.9 Hz, so bin and offset together give
the frame's carrier. The bin is that of one of the frame's own detections,
also when the context that receives the frame was claimed by another
detection or held under PAUSE. For a frame within the reception limits at
the nominal chip rate and deviation, bin and offset give the carrier within
2 kHz. Off the nominal chip rate or off the nominal deviation we bound them
at 2.6 kHz from the carrier. With both off at once, and for frames weaker
than the limit, the bound does not hold. The run under Reception limits
gave these errors:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - frames (rows of that run)
     - records
     - worst
     - over 2 kHz
   * - nominal rate and deviation (weakest frame rows)
     - 1,515
     - 2.15 kHz
     - 1, at amplitude 6 (below the limit); 1.55 kHz worst at 8 and above
   * - off rate, near a centre (chip rate rows)
     - 1,436
     - 1.93 kHz
     - 0
   * - off rate, any offset (T mode, 90 to 110%, 50 kHz)
     - 300
     - 2.42 kHz
     - 3, 1 of them over 0.1% slow
   * - off deviation, near a centre (deviation rows)
     - 450
     - 1.17 kHz
     - 0
   * - off deviation, any offset (40 and 80 kHz rows)
     - 1,145
     - 2.34 kHz
     - 68
   * - off rate and deviation, any offset (T mode, 40 to 80 kHz)
     - 524
     - 5.87 kHz
     - 53, 28 of them over 0.1% slow

Off the nominal deviation both chip values turn the phase by the same angle
within a half-chip, and so bias the carrier loop in opposite directions.
The loop therefore steers only on a chip that follows a transition, and
those alternate between 1 and 0 whatever the data (plan, Demodulator). With
the chip rate and the deviation both off, and away from a bin centre, the
receiver does not hold bin and offset within 2.6 kHz of the carrier (last
row), and this is a listed miss (design review, R25). These are random
runs, so the figures are no proof of a bound: the worst seen off the
nominal deviation is 2.34 kHz in 1,595 records.

Header word 1 is the arrival time in ticks (units of 5 us): the number of
the ring word that holds the last sample of the frame's T-mode sync word as
sent, within one tick either way. Both modes report this point, so two
copies of one frame report times at most 2 ticks apart whatever their
strength. In all 5,955 records of the run under Reception limits, off the
nominal chip rate and deviation too, the arrival lay within one tick
(-1 to +1), no frame was queued twice, and no record had the wrong mode or
held bytes of no frame sent.

Records enter the queue whole. The host sees a record only after all of its
words have been written.

SPI
---

The chip is an SPI slave in mode 0: spi_sclk idles low, the chip samples
spi_mosi on the rising edge and launches spi_miso on the rising edge, and
the host samples spi_miso on the next rising edge. Each bit thus has a whole
period less the 25 ns output budget. Bytes are sent MSB first.

A transfer starts with spi_cs_n falling, at least 25 ns before the first
rising edge of spi_sclk. The first byte is a command: bit 7 is 1 for a write
and 0 for a read, bits 6:0 are the register address.

- Write: every following byte is written to the address, then address + 1,
  and so on.
- Read: MOSI is ignored after the command byte. The second byte is a dummy
  byte (spi_miso is 0 during it). Every following byte returns the register
  at the address, then address + 1, and so on.
- FIFO_DATA (0x10) does not increment: a burst on it returns successive
  queue bytes. A queue byte is removed once the host has clocked all eight of
  its bits. A transfer that ends early removes nothing more.
- Reading FIFO_DATA with the queue empty returns 0 and removes nothing.
- Registers that do not exist read 0, and writes to them or to read-only
  registers are ignored.
- spi_miso is 0 while spi_cs_n is high, during the command byte, during the
  dummy byte and during the data bytes of a write. The rising edge that
  carries the last bit of the dummy byte launches the MSB of the first data
  byte.
- The address wraps from 0x7F to 0x00. A write burst to FIFO_DATA stays at
  0x10, like a read burst.

A written byte takes effect within 5 clk cycles after the rising edge that
carried its last bit. A read byte is fetched from the core while the byte
before it is being shifted out, and a read fetches up to two registers past
the last byte that the host clocks out.

Registers
---------

=======  =============  ====  =========  ====================================================
addr     name           type  reset      contents
=======  =============  ====  =========  ====================================================
0x00     ID             RO    0x57       chip identifier
0x01     VERSION        RO    0x06       design version (0x01 in release 1.0, 0x02 in 1.1, 0x03 in 2.0, 0x04 in 3.0, 0x05 in 4.0)
0x02     CONTROL        RW    0x07       bits 7:4 read 0; bit 0 RX_EN: detections may claim contexts;
                                         bit 1 IRQ_FIFO: irq on a non-empty queue;
                                         bit 2 IRQ_LOSS: irq on a counted loss;
                                         bit 3 PAUSE: the demodulator serves no context
0x03     THRESHOLD      RW    0x20       detection threshold (see the plan)
0x04     STATUS         RO    -          bit 0 queue not empty; bit 1 LOSS (LOST or OVERRUNS not
                                         zero); bit 2 BIST owns the memories;
                                         bit 3 history still filling after reset
0x05     BUSY           RO    0x00       context busy flags, as on status[7:0]
0x06     FIFO_WORDS_LO  RO    0x00       words in the queue, bits 7:0; reading it
                                         takes a snapshot of bits 9:8 for FIFO_WORDS_HI
0x07     FIFO_WORDS_HI  RO    0x00       bits 9:8 of the snapshot
0x08     FRAMES         RC    0x00       frames queued
0x09     LOST           RC    0x00       detections dropped with no free context
0x0A     CRC_ERRORS     RC    0x00       frames dropped by a CRC, length or coding error,
                                         not counting a T-mode first byte
0x0B     OVERRUNS       RC    0x00       contexts aborted by overrun
0x0C     NO_SYNC        RC    0x00       contexts released while hunting for a sync word
0x10     FIFO_DATA      RO    -          next queue byte
0x14     TICK0          RO    0x00       tick counter bits 7:0; reading it takes a snapshot
                                         of bits 31:8 for TICK1 to TICK3
0x15     TICK1          RO    0x00       snapshot bits 15:8
0x16     TICK2          RO    0x00       snapshot bits 23:16
0x17     TICK3          RO    0x00       snapshot bits 31:24
0x18     SWEEP_LO       RO    0x00       longest correlator sweep since rst_n, clk cycles,
                                         bits 7:0; reading it takes a snapshot of bits 9:8
0x19     SWEEP_HI       RO    0x00       bits 9:8 of the snapshot
=======  =============  ====  =========  ====================================================

A snapshot is taken whenever its low register is fetched, which a read that
ends one or two addresses below it also does (a one-byte read of TICK2 takes
the SWEEP snapshot), so LO and HI must be read in one burst.

PAUSE is a test aid. Contexts keep their frames while it is set, and one
that falls 1008 words behind the writer aborts with an overrun, which no
specified load can otherwise cause. Detections still claim and update
contexts under PAUSE, with each tag keeping the level of its strongest
detection. Once PAUSE clears, a context that no detection has joined for
63 ticks and that has found no sync word is released at the same point of
its frame as without PAUSE (NO_SYNC, below), and where two contexts find
one sync word the rule below decides which keeps the frame. A context that
found a false sync word in the noise before a held frame goes back to
hunting at its T-mode first byte and can still find the frame's sync word.
So every held frame is received at a bin of its own detections.

RC counters are 8 bits, saturate at 255, and are cleared by a write of any
value. When a clear and an event land in the same clk cycle, the clear acts
first and the event is counted, so the counter reads 1.

CRC_ERRORS and NO_SYNC also count contexts that a false detection started.
An FSK frame is detected in bins up to 50 kHz from its centre, and noise can
match a template now and then. Such a context usually ends without a sync
word, but it can find a false one. The 16 chips after a false sync word
almost always read as T mode, and noise forms a first byte of two valid
3-of-6 code words only about once in 16. Where the first byte is no code,
nothing is counted at that point, and the context goes on hunting and
counts in NO_SYNC if it finds no sync word. Where the first byte is valid,
the frame fails later and counts in CRC_ERRORS. A frame whose own T-mode
first byte has been corrupted by noise is lost in the same way and counts
in NO_SYNC. So CRC_ERRORS is a measure of
channel quality, and a frame is lost only when it is missing from the
queue. For that reason CRC_ERRORS neither sets LOSS nor raises irq.
Release 1.0 counted it in LOSS, so irq rose on false detections.

NO_SYNC also counts the contexts that a frame's tones and side bins claim
while the frame is before its sync word, so one frame usually leaves a few
counts. Such a context is released once no detection has joined it for 63
ticks and it has demodulated the samples up to 63 ticks after the last
detection that did (after a retry, the second bin's detection, below).

A context can also be released with no count at all, when two contexts
lock onto one frame and find its sync word within 2 ticks of each other.
The frame stays with the one whose fine offset at the sync word is
smaller, which is the one nearer the carrier, or with equal offsets as the
plan's Demodulator section (Duplicates) gives. A context that demodulated
under 16 chips before the sync word counts as the largest offset, so a
context claimed after the sync word, for example once RX_EN is set again,
never takes the frame from one that demodulated longer. The other is
released, and the frame is queued once. A hunt that fails while its context holds a
second bin is not counted, since the context hunts again there, from the
replay start of the detection that gave the second bin.

LOST counts detections, not frames. A frame that finds every context busy is
usually detected in several ticks and bins, and each of those counts, also
when a context later hunts the frame at its bin, so LOST can count while no
frame is lost.

Interrupt and status pins
-------------------------

irq = (queue not empty and IRQ_FIFO) or (LOSS and IRQ_LOSS). It follows the
condition within a few clk cycles and is not latched. status[k] is high while
context k holds a frame. Both are quasi-static and change at most once a
clk cycle.

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0001. It has no boundary-scan register. TDO changes on the falling
edge of tck.

=============  =====  ========  ===================================================
instruction    code   DR bits   action
=============  =====  ========  ===================================================
IDCODE         0001   32        0x65742001 (reset instruction; 0x15742001 in 1.0, 0x25742001 in 1.1, 0x35742001 in 2.0, 0x45742001 in 3.0, 0x55742001 in 4.0)
BIST_START     1000   1         Update-DR with a 1 starts one march pass
BIST_STATUS    1001   80        march result, captured in Capture-DR, read only
BYPASS         1111   1         bypass; every other code also selects bypass
=============  =====  ========  ===================================================

BIST_STATUS, bit 0 shifted out first:

=======  ===========================================================
bits     contents
=======  ===========================================================
0        done: the last pass has finished
1        running
7:2      fail flags: ring0, ring1, history, context, queue0, queue1
16:8     first failing address of ring0
25:17    first failing address of ring1
34:26    first failing address of history
43:35    first failing address of context (bits 40:35 used)
52:44    first failing address of queue0
61:53    first failing address of queue1
63:62    0
79:64    clk cycles of the last pass, saturating at 65535
=======  ===========================================================

A failing address is valid only where its fail flag is set, and is 0
otherwise.

BIST procedure
--------------

1. Hold the chip in functional mode (test_mode = 0) with clk running. rst_n
   must be high.
2. Load BIST_START, shift a 1 through Shift-DR, and pass Update-DR. The start
   crosses to clk and the march begins within 5 clk cycles. From then on the
   six memories belong to the march, and the receiver's data is lost.
3. Load BIST_STATUS and read it until done is 1. One pass takes 5,125 clk
   cycles (44.6 us at 115 MHz).
4. Read the fail flags and addresses. A pass with no fail flag set is a good
   chip.
5. Pulse rst_n to return the memories to the receiver. The chip then refills
   its history for 64 ticks before it detects frames again.

A start while a pass runs is ignored. A start after a pass runs it again.

Ports while the march owns the memories
---------------------------------------

The memories belong to the march from its start until the next rst_n, so
also after done. STATUS bit 2 is set over exactly that time. No transfer is
accepted behind the march: the chip stores no sample, claims no context,
takes no SPI write and hands out no queue byte. The march result does not
depend on anything that the other ports do meanwhile.

The functional ports of the memories are off from the first clk cycle in
which bist_own is set. A demodulator slot under way in that cycle runs to
its end if its ring read has been granted, and stops if it has not. A slot
that has read its four context words by then works on its own state and
can finish its frame in the march, which releases the context and counts
the frame as usual. A context read in that cycle or later returns the word
read before it, so a slot that is still loading works on stale words. The
stores of a slot under way are lost. The overrun scan runs on with TICK.

==================  ==========================================================
port                while the march owns the memories
==================  ==========================================================
sample bus          words are taken and paired as usual and TICK counts them,
                    but no sample is stored and no detection claims a
                    context, so frames on air are lost
SPI writes          have no effect. CONTROL and THRESHOLD keep their values
SPI reads           every register reads as usual. FIFO_DATA reads 0 and
                    removes nothing
FIFO_WORDS, FRAMES  hold what was queued. A record whose copy is under way
                    at the start, and a frame that a slot under way
                    finishes, are queued with march data
counters            count only what a slot under way finishes (CRC_ERRORS,
                    NO_SYNC) and what the overrun scan releases (OVERRUNS)
BUSY, status[7:0]   no context becomes busy. A context busy at the start is
                    released when a slot under way finishes its frame, or
                    by the overrun scan once the writer is 1008 words ahead
                    of it, about 5 ms after its last slot
irq                 follows FIFO_WORDS and the counters as usual
JTAG                as usual. BIST_STATUS gives the result once done is 1
rst_n               ends the march, returns the memories and resets the chip
                    as given under Resets
==================  ==========================================================

A host that shares the chip with a march must treat STATUS bit 2 as the end
of its received data. Everything the receiver reports starts afresh at
rst_n.

Test mode
---------

==========  =========  =======  ================================================
mode        test_mode  scan_en  pins
==========  =========  =======  ================================================
functional  0          0        as above
shift       1          1        chains shift on clk and spi_sclk, tied together
                                by the tester at 25 MHz; sample_data[k] enters
                                chain k and status[k] leaves it
capture     1          0        one clock pulsed at a time at its own rate
==========  =========  =======  ================================================

Every flop except the TAP's is on one of the eight chains. The chain order
and lengths are written out by the flow for the test engineer. The test
program keeps rst_n high through shift and capture, holds spi_mosi low in
shift and does not strobe spi_miso there, and changes test_mode and scan_en
only while the clocks are stopped.

Where requests meet
-------------------

=====================================  ===============================================
requests                               outcome
=====================================  ===============================================
ring writer and demodulator read in    writer first; the read waits a cycle
one cycle
two detections of one frame in         one context; the second updates it or is dropped
adjacent cycles
two detections in adjacent cycles      two contexts, lowest free first, when their bins
of different frames                    are more than 13 apart; otherwise one context,
                                       since frames that overlap on air collide
release of a context and a new         the release acts first, and the detection may
detection in the same cycle            claim that context
detection with no free context         dropped, LOST counts it
counter clear and event together       clear first, then the event counts (reads 1)
SPI write of CONTROL or THRESHOLD      takes effect between detections; a
during a sweep                         detection in flight uses the old value
queue read and frame commit            the read sees only whole records
frame ready while the queue is full    waits, its context stays busy
BIST start and receiver traffic        the march takes the memories; traffic is lost
rst_n during a march                   the march stops; memories return to the receiver
trst_n during a march                  the march goes on and its result stays readable
spi_cs_n high in a burst               the transfer ends; registers keep their values
=====================================  ===============================================
