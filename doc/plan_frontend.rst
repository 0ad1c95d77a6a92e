Front end
=========

The front end takes words from the sample bus, derotates every complex sample
into the bins, writes one decimated sample a bin into the history memory each
tick and then sweeps the whole history against the two header templates. It
is made of sample_in, the channelizer and the correlator (lanes, template
table and detection arbiter). The arithmetic is that of the Channelizer and
Correlator sections of the plan, bit for bit, and the points below are the
ones those sections leave open.

Cycles below are counted from the tick_valid cycle, c0.

Sample input
------------

The strobe synchronizer and the edge register come out of reset high, so a
strobe that is already high when rst_n is released is not taken as a word.
A word is taken in the cycle after the synchronized rise, 2 to 3 cycles after
the strobe rises at the pin.

======================  =================================================
output                  behaviour
======================  =================================================
smp_valid               one cycle a complex sample, with smp_i and smp_q
                        held until the next one
tick_valid              with the fourth smp_valid of a word
ring_wr_valid           the same register as tick_valid
ring_wr_data            packed in place, complete while ring_wr_valid is
                        high and unchanged until the next smp_valid
tick_count              0 for word 0, then the new word's number in the
                        tick_valid cycle
ticks_written           counts ring words since rst_n, stops at 255
======================  =================================================

The channelizer numbers samples by counting smp_valid since rst_n, which is
the plan's n because both units leave reset together.

Channelizer
-----------

Each sample takes BINS cycles of table lookup, one bin a cycle, and the
pipeline is three stages deep:

=====  =====================================================================
cycle  bin k of the sample that arrives with smp_valid in c0
=====  =====================================================================
c0+k   phase lookup, with cos, cos - sin and -cos - sin registered
c1+k   derotation, u = c (x_I + x_Q) - x_Q (c - s) and
       v = c (x_I + x_Q) + x_I (-c - s)
c2+k   integration, and for the fourth sample of a word the rounded and
       saturated output is registered
c3+k   history write request at the correlator (history_write_valid)
c4+k   write registered at the macro
=====  =====================================================================

The three-product form gives the plan's u and v exactly. It needs three
8-by-9 multipliers instead of four 8-by-8 ones.

The table keeps abs(cos) + abs(sin) at or below 180. A derotated sample
therefore stays within 23,040 and fits 16 bits, and a word's sum plus the
rounding term stays within 92,416 and fits 18 bits, which is what the
integrators store (36 bits a bin). The first sample of a word starts its sum
at 256, the plan's rounding term, so the output is the saturated bits 17 to 9
of the sum.

The integrators form a ring of BINS entries that rotates by one entry in each
integration cycle, so bin k is always at the head when its sum is formed. The
outputs of a tick need no separate buffer: they are written to the history
while the fourth sample is being integrated, because the history is idle then.

The channelizer hands the write to the correlator on these signals:

=======================  =====  ============================================
signal                   bits   meaning
=======================  =====  ============================================
history_write_valid      1      one bin's output, one cycle
history_write_last       1      the output of bin BINS - 1
history_write_address    9      16 k + (T mod 64) / 4
history_write_field      2      T mod 4, the 16-bit field of the word
history_write_data       16     Q in bits 15 to 8, I in bits 7 to 0
=======================  =====  ============================================

The correlator replicates the data into all four fields and sets the bit
mask over the named field only.

Sweep
-----

The sweep reads in rounds of eight cycles, lane l in slot l of a round, so
every lane receives a word every eight cycles whatever LANES is. A word holds
four samples and each needs a T and a C multiply-accumulate, so a lane needs
exactly eight cycles a word. With fewer than eight lanes, slots LANES to 7
leave the memory idle. The plan's "a word every LANES cycles" holds only for
LANES = 8.

Read step r (0 to 511) is slot r mod 8 of word (r / 8) mod 16 of group r / 128,
and reads bin group x LANES + slot when the slot is below LANES.

=========================  ===================  ====================
event                      cycle                LANES = 8
=========================  ===================  ====================
first history write        c4                   c4
last history write         c3 + BINS            c35
read step r at the macro   c4 + BINS + r        c36 to c547
word in capture register   c6 + BINS + r        c38 to c549
last sums of lane l        c520 + 4 LANES + l   c559 for lane 7
last result at output      c523 + 5 LANES       c563
=========================  ===================  ====================

The sweep therefore takes 523 + 5 LANES cycles: 553, 558 and 563 for 6, 7
and 8 lanes, which leaves 9 to 19 cycles of the shortest tick. The sweep
must end before the next tick_valid, because the next tick's writes share
the memory port and det_tick is the live tick_count.

SWEEP counts from the tick_valid cycle (which counts as 0) to the cycle in
which the result of bin BINS - 1 sits in the detection output register,
whether or not it detects. The counter stops at 1023.

Lanes
-----

The sequencer builds the control of lane 0 and every lane registers the
control of the lane before it, so lane l runs exactly l cycles behind lane 0
and reads its word from the capture register in its own slot.

=============  ============================================================
field          meaning in the lane's cycle
=============  ============================================================
load           the capture register holds this lane's word
mac_valid      a multiply-accumulate runs
first_word     word 0 of a bin, where the sums restart
last_word      word 15 of a bin
sample         the 16-bit field of the word
template_c     0 for the T template, 1 for the C template
negative_i     the template's I coefficient is -5
negative_q     the template's Q coefficient is -5
=============  ============================================================

The multiply-accumulate of sample f of word j uses template index
(4 j + f - T - 1) mod 64. The sequencer's step counter runs two steps ahead
of lane 0's multiply-accumulates, so the index is (step / 2) mod 64 plus
(-T - 2) mod 64, a base taken from tick_count when the last write is seen.

Every template coefficient is 5 or -5 in I and in Q. A lane therefore forms
each product pair as 5 (+-h_I +-h_Q) rather than with four general 8-by-4
multipliers. The sums are the plan's C_re and C_im, 18 bits each.

The T and C sums trade places in each cycle, so one adder pair serves both
templates. After the last C product of a bin, the current pair holds the C
sums and the other pair the T sums, for exactly one cycle. The energy square
takes h_I in the T cycle of a sample and h_Q in its C cycle.

Each lane has three clock gates: the word register (open in load cycles),
the product stage (mac_valid) and the sums (one cycle later).

Detection arbiter
-----------------

Lanes finish their bins one cycle apart and in bin order, and the last group
leaves only a few cycles of the tick, so P, the threshold compare and the
level are formed by one pipeline that all lanes share, not in each lane. It
takes one bin a cycle:

========  =============================================================
stage     work
========  =============================================================
select    the valid lane's sums and energy, merged by mask and OR
squares   C_re^2 and C_im^2 of both templates, THRESHOLD x E
decision  P of both templates, both compares, the winning mode
output    level, det_valid, det_bin, det_mode
========  =============================================================

Each square is at most 81,920^2 and fits 33 bits. P fits 34 bits and x =
P >> 4 fits 30 bits, so the level never exceeds 239.

The level takes zeros below bit 0. For x below 8 the three bits below the
leading one are padded with zeros on the right, so x = 3 gives level 12
(8 + 4) and x = 1 gives level 0, as x = 0 does.

det_bin, det_mode and det_level change only with det_valid and hold
between detections. det_tick is the live tick_count, which is the sweep's T
until the next tick_valid.

Controls are taken where they are used. THRESHOLD is read in the squares
stage of each bin, and RX_EN and the fill test (ticks_written of 64 or more)
in the output stage. A register write during a sweep therefore changes the
decisions from one bin to the next, never within one.

Reset and state
---------------

Control registers and the units' outputs are reset, except the history
capture register, which belongs to the memory wrapper. The integrators, the
lanes' word, product and sum registers and the arbiter's data stages are
not, because each is written before it is read: the first sample of a word
starts its sums, and a bin's first word restarts the lane's sums. The
history is not cleared. Its stale contents, from traffic or from a march
test, only reach the arbiter during the 63 ticks that the fill test blocks.

Changes to the plan
-------------------

- Correlator: a lane receives a word every eight cycles, in slot l of an
  eight-cycle round, for every LANES.
- Correlator: P, the compare and the level come from the shared detection
  arbiter. The lanes deliver C and E.
- Correlator: the lanes multiply by the coefficients' signs and by 5.
- Channelizer: the outputs of a tick go to the history as they are formed,
  with no buffer.
- Correlator: the level is defined for x below 8 as above.
