Demodulator
===========

One datapath serves the eight contexts in turn. A slot takes one context,
loads its state from the context macro, reads two ring words, runs their
eight raw samples through the NCO, the half-chip windows and the chip
decisions, decodes any finished byte, and stores the state again. This note
adds to the Demodulator section of the plan and rules where the two differ
(see Changes to the plan).

The unit is ``demodulator`` with the sub-modules ``demod_datapath`` (samples,
discriminators, loops), ``demod_decoder`` (hunt, mode, line codes, blocks,
CRC), ``three_of_six`` and ``crc16``. The sine table is the channelizer's
(``makalu_pkg::sine``).

Scheduling
----------

A context is live when ``ctx_valid``, ``ctx_ready`` and no commit is
pending, it is not in the slot now running, and it was not released in the
previous cycle. With the read pointer ``r`` kept modulo 1024 per context and
``d = (tick_count - r) mod 1024``, both of its next words are written unless
``d`` is 0 or 1023, and it has overrun when ``d`` lies in 1008 to 1022.

- A scan looks at one context a cycle. A live context that has overrun is
  released at once and ``overrun_pulse`` is given, whether or not PAUSE is
  set. The scan visits every context every eight cycles, and ``d`` grows by
  one a tick, so the 15-word band cannot be skipped, even by a context that a
  long pause holds a whole ring behind.
- Otherwise the scan holds the first eligible context (live, words written,
  not overrun) as the candidate, except while ``pause`` is set, when no
  candidate is held. After a slot starts, the scan resumes at the context
  after the one taken, so service is round robin.
- While ``ctx_new`` is high the context's read pointer follows ``ctx_start``.
- A slot starts in the first cycle that the datapath is idle, a candidate is
  held, and ``bist_own`` and ``pause`` (CONTROL bit PAUSE) are low. If the
  candidate's ``d`` has reached 1008 since the scan took it, the slot does
  nothing else, and the context is released with ``overrun_pulse``.

The first slot of a frame reads both of its words from the ring, like every
other slot. ``ctx_ready`` rises two cycles after ``ctx_valid``, once the read
pointer holds the final ``ctx_start``, so no stale tag or pointer is ever
served.

Slot sequence
-------------

Cycle 0 is the cycle in which the slot starts. The ring request is raised and
held until ``dm_grant``. The four state words are read in cycles 1 to 4 and
arrive from the capture register in cycles 3 to 6. A new context reads
nothing and takes fixed initial words in the same cycles.

==========  =============================================================
cycle       work
==========  =============================================================
0           slot starts, overrun test, ``ctx_init`` for a new context
1 to 4      context macro reads words 0 to 3 (ring granted at best in 1)
3           ring data arrives (``dm_valid``) when granted in cycle 1
3 to 6      words 0 to 3 load, datapath words first
5           datapath starts if the ring data has arrived
6           first sample issued, then one sample every second cycle
later       a sample that closes a chip holds the next issue 5 cycles more
last + 1    four store cycles write words 0 to 3
after       release, error and commit events in the cycle after the last store
==========  =============================================================

Eight samples need 15 issue cycles, and the chip decisions add 5 cycles each.
A slot has one chip in the common case and two at most (after a window of
3). The longest slot is 37 cycles when the ring grants in cycle 1 or 2. The
writer is the only other requester and takes one cycle a tick, so a slot
waits at most one cycle for the ring and takes at most 38 cycles, within the
plan's 45. A slot whose frame ends stops issuing samples, so it is shorter.

Context state
-------------

Context ``k`` owns words ``8k`` to ``8k + 3`` of the context macro. Words
``8k + 4`` to ``8k + 7`` are not used. Every state word is written in every
slot with all bits enabled. Signed fields are two's complement.

=====  ========  =============  ================================================
word   bits      field          meaning
=====  ========  =============  ================================================
0      15:0      phase          NCO phase of the next raw sample
0      25:16     fine           fine offset, -328 to 328
0      30:26     bin            bin used for the step
0      48:31     acc_u          open window, I sum (18 bits)
0      51:49     count          samples in the open window
0      54:52     length         length of the open window, 3, 4 or 5
0      55        half           1 while the open window is the second half
0      56        last_chip      the previous chip
0      62:57     timing         window timing, -31 to 31 (1/32 raw sample)
1      17:0      acc_v          open window, Q sum (18 bits)
1      27:18     a_i            first half of the current chip, I
1      37:28     a_q            first half of the current chip, Q
1      47:38     bp_i           second half of the previous chip, I
1      57:48     bp_q           second half of the previous chip, Q
1      63:58     rate           timing drift, -31 to 31 (1/32 raw sample a chip)
2      31:0      arrival        arrival tick
2      47:32     crc            CRC register of the open block
2      63:48     shift          last 16 chips, newest in bit 0
3      1:0       state          0 hunt, 1 mode, 2 data, 3 finished
3      8:2       chips          chip counter of the state
3      10:9      mode           0 T, 1 C format A, 2 C format B
3      18:11     L              length field
3      27:19     index          stored bytes so far
3      34:28     block_left     data bytes still to come in the block
3      36:35     crc_phase      0 data, 1 CRC high byte, 2 CRC low byte
3      44:37     magnitude      average of abs(D) >> 8, 0 to 255
3      51:45     reference      half the average at the sync word
3      63:52     dprev          previous D, shifted right by 8
=====  ========  =============  ================================================

A new context starts with every field 0 except ``length`` = 4. So the NCO
phase is 0, the fine offset is 0, the integrator is empty, ``a`` and ``b'``
are 0, and the frame state is the hunt.

Arithmetic
----------

The reference model follows these rules bit for bit. Slot ``j`` of a frame
processes ring words ``S + 2j`` and ``S + 2j + 1`` (``S`` is ``ctx_start``),
samples 0 to 3 of the first word and then of the second, in the layout of the
Sample input section of the plan.

Each slot takes ``ctx_bin`` of the context in cycle 3, when word 0 loads. If
it differs from the stored bin, the fine offset is set to 0 and the new bin
is stored. A bin that the scheduler moves later in the slot takes effect at
the next slot. The NCO step is ``328 bin - 164 (BINS - 1) + fine``, modulo 2^16.

Within a tick the slots come before the detections. A context that keeps up
with the writer becomes eligible when word T is written, and its slot starts
a few cycles after ``tick_valid``. The detections of the sweep of tick T reach
S3 much later, because the lanes finish bins in groups of six every 128
cycles. In the bench's workload run S3 came 288 cycles after that slot's
start for bin 7 and 420 cycles after it for bin 16, which puts bin 0 near
160. So:

- an update by a detection of tick T acts from the context's next
  slot, the one that reads word T + 1,
- a context released after the slot that reads word T (a failure, or a
  commit that has been copied) is free for the detections of tick T, and a
  sync found in that slot already holds ``ctx_synced`` for them.

The reference model runs each tick's slots before its detections. It is
exact while every slot that reads word T, and the copy of any frame that it
completes, ends before the first detection of tick T reaches S3. Four or
more contexts eligible in one tick, or a commit that waits for room in the
FIFO, can break that order. A context that is still replaying its first
words after the claim runs slots all through the tick, so in the chip a
detection can land between two of them, where the model applies it after
all of them. That matters only when such a detection moves the bin.

For each raw sample ``(x_I, x_Q)``, in order:

#. ``p`` = bits 15:8 of the phase, ``cos = sine(p + 64)``, ``sin = sine(p)``.
#. ``u = x_I cos + x_Q sin`` and ``v = x_Q cos - x_I sin``.
#. The phase steps by the current step.
#. ``U += u``, ``V += v``, ``count += 1``.
#. If ``count = length``, the window closes: the half-chip value is
   ``(U >>> 8, V >>> 8)``, then ``U = V = 0``, ``count = 0`` and
   ``length = 4``. A first-half value is kept as ``a``. A second-half value
   ``b`` makes a chip (below). ``half`` toggles.

``|u|`` is at most 128 x 180 = 23,040, so a window of five sums to less than
2^17 and a half-chip value lies in -450 to 450. The value is thus kept in 10
bits. It equals the plan's 12-bit value, which never saturates.

For each chip, with ``a``, ``b`` and ``b'`` as in the plan:

#. ``D = b_Q a_I - b_I a_Q``, ``B = a_Q b'_I - a_I b'_Q``,
   ``R = b_I a_I + b_Q a_Q``. The chip is 1 when ``D > 0``.
#. Timing error ``e``. If the chip differs from ``last_chip``, ``e = B`` for a
   chip 1 and ``-B`` for a chip 0. Otherwise, while the frame state is the
   hunt, ``e = sign(B) x sign((D >>> 8) - dprev)``. Otherwise ``e = 0``.
#. The timing loop is of second order on ``s = sign(e)``, with the gains
   ``kp`` and ``ki`` of the table below. ``t = timing + rate + kp s``, held
   within -63 to 63, and ``rate += ki s``, held within -31 to 31. Both sums
   use the rate before this chip. If ``t >= 32`` the length of the window now
   open becomes 3 and ``timing = t - 32``, if ``t <= -32`` it becomes 5 and
   ``timing = t + 32``, otherwise ``timing = t``.
#. ``dprev = D >>> 8``, ``b' = b``, ``last_chip`` = the chip.
#. On a chip that differs from the one before, the carrier error ``-R``
   for a chip 1 and ``R`` for a chip 0 moves the fine offset towards its
   sign, by 4 in the hunt and by 8 from the sync word on, and the sum is
   held within -328 to 328. A chip without a transition leaves it.
#. The chip goes to the frame state machine. The hunt test in step 2 uses
   the state before this chip.

=============================================  ==========  ==========
chip                                           kp          ki
=============================================  ==========  ==========
hunt, a transition                             40          2
hunt, no transition (the hunt term of step 2)  8           0
mode and data, a transition                    24          1
=============================================  ==========  ==========

Timing and rate count 1/32 of a raw sample, so a rate of 31 follows a chip
period of up to 8.97 raw samples (89% of the chip rate) or down to 7.03
(114%). A window moves by at most one sample a chip. The hunt's gains are
high so that the timing holds while the rate builds up from 0 in the
preamble. With a proportional step below the drift at 90% of the chip rate
(0.89 sample a chip) the windows slip by whole chips before the rate has
grown. The data gains are lower, which limits the jitter once the frame is
locked.

The loop signs of the plan are right. With the timing error inverted no frame
is received, and the carrier loop converges to the residual offset.

At a deviation other than 50 kHz a half-chip turns the phase by more or
less than a quarter cycle, so ``R`` is not zero at the carrier, and a chip 1
and a chip 0 push the fine offset by the same amount in opposite
directions. Every chip steered until release 4.1, so data with more of one
chip value than the other biased the loop, by up to 3.5 kHz at 40 and
80 kHz deviation in the reference model. The chips that follow a transition
alternate between 1 and 0 whatever the data, so steering on them alone
removes that bias. In the preamble every chip is such a chip. Past the sync
word about half are, so the step doubles there to keep the loop's speed.

The hunt term of step 2 is new. When a window pair starts near the middle of
a chip, the pair straddles a chip edge, ``D`` is close to 0 and the residual
carrier tilts every decision the same way. No transition is then seen, the
plan's rule never moves the timing, and the sync word is missed. The
difference ``D - D_prev`` removes the carrier's bias, so the timing walks away
from that point within a few chips. The term has a small gain and no rate
step, because at the hunt's full gain the four 0 chips that open the sync
word moved the windows by a whole chip.

Frame state machine
-------------------

The hunt shifts every chip into ``shift`` and counts chips. When the last 12
chips are 010000111101 the state becomes mode, the chip counter restarts and
``arrival`` is set. If the 96th chip of the hunt does not complete the
pattern, the frame ends without sync.

``arrival`` is the ring word that holds the last raw sample of the sync's last
chip, that is the second word of the slot if that sample was sample 4 to 7
and the first otherwise.

In the mode state, the 16th chip decides as the Interface note (Received
frames) says. For the C mode, data starts with the next chip and a byte is
taken every 8 chips, MSB first. For the T mode the 16 chips are data, so the
first byte is decoded from the two code words in chips 1 to 12 at once and
the counter continues at 4. After that a byte is taken every 12 chips, high
nibble first. An invalid code word fails the frame, except in the first
byte.

A T-mode first byte that is no 3-of-6 code follows a sync word found in
noise, and a real frame may still follow, for example where a context held
under PAUSE has taken the frame's detections. The frame state then returns
to the hunt with the chip counter at 0, so the hunt has another 96 chips,
and no counter pulse is given. On the decoder's ``resume`` pulse the
demodulator clears the context's ``synced`` and ``ended`` flags and its
weak-chip rate, so the context is a hunting one again for the scheduler,
the duplicate test and the stale scan. A T-mode frame whose first byte
noise has corrupted is lost all the same, and it counts in NO_SYNC, not in
CRC_ERRORS, when its context then ends without a sync word.

Bytes then follow the block rules. The first byte is ``L``, and it fails the
frame when it is below 9 in format A, or below 12, or 128 or 129, in
format B (format B has no block layout for those two). Otherwise:

========================  ====================================================
format                    data bytes per block
========================  ====================================================
A                         10, then 16 each, the last block takes the rest of
                          ``L + 1`` bytes
B, ``L`` up to 127        ``L - 1`` in one block
B, ``L`` of 130 or more   126, then ``L - 129``
========================  ====================================================

Each data byte updates the block's CRC (polynomial 0x3D65, MSB first, from 0)
and is written to staging at once. After a block's last data byte the next
two bytes must equal the complement of the CRC, high byte first, or the frame
fails. When the last block's CRC passes, the frame is complete.

A finished frame stops the slot. No further samples of that slot are
processed, so the fine offset stays as it was at the last CRC byte.

Duplicate contexts
------------------

Two contexts can lock onto one frame, for example when one was claimed by a
side detection, a tone or noise and hunts a few bins off, by the last
detections of a frame that has ended, or hunts again at an alternate bin.
Both then find the end of the sync word at the same ring word, give or take
the timing loop. The frame must stay with the context nearest its carrier.
The carrier loop of a context that hunts off the frame's bin runs towards
its limit of one bin, so the size of the fine offset at the sync word tells
the two apart, whichever context reached the sync word first and whatever
claimed it.

- Each context has a ``synced`` flag, the low 16 bits of its ``arrival``
  and ``synced_fine`` in flops. ``synced_fine`` is the size of the fine
  offset in header units, abs(fine >>> 2), 0 to 82, as it stands after the
  sync word's last chip, or 127 when the context hunted under 16 chips
  before that chip (the decoder's chip counter, ``hunt_short``). They are set in the cycle after the context's sync
  chip, unless that sync is a duplicate, and the flag is cleared whenever
  ``ctx_release`` is high for the context, at its ``resume`` and by rst_n.
  A context that waits for ``commit_done`` still holds its flag.
- When a context finds the end of the sync word at arrival A, every context
  whose flag is set with ``(A - stored + 2) mod 65536 <= 4``, that is within
  two ticks, is a holder. The test is made in the cycle after the sync chip,
  before the next chip can arrive.
- The new context takes the frame from a holder that is not committing when
  its own size at the sync, formed in the same way, is smaller than the holder's. With
  equal sizes it takes the frame when it is live and the holder is not, or
  when its level is higher and it is live or the holder is not. Live is
  ``ctx_live`` and level is ``ctx_level`` of the scheduler. With several
  holders it must take the frame from each of them. Its flag, arrival and
  fine size are then set, and every holder gets ``ctx_release`` in the next
  cycle, with no counter pulse. A holder that was the scan's candidate is
  dropped as candidate.
- Otherwise the sync is a duplicate. It sets the frame state to finished, so
  the slot stops issuing samples, and the context is released after the
  slot's stores. No counter pulse is given and nothing is committed.

The comparison with each holder is registered from the slot's context,
which is fixed from the slot's first cycle, and from its fine offset, which
no chip changes between the sync chip and the test. A context at the bin
nearest the carrier settles within half a bin of it (41 in header units,
plus the loop's error), while one that hunts further off runs towards 82.
Equal sizes are left to live and level. A holder that is live and at
least as strong keeps the frame, so two contexts at the frame's own bins
with equal sizes leave it with the first.

The carrier loop moves the fine offset by one header unit a chip in the hunt, so a
context hunting off the frame's bin holds a size of about the number of
chips it has hunted, up to 82. A context claimed late, by a detection after
the sync word, hunts only some 14 to 20 chips before the sync word. With
its plain size it could take the frame from a context at the frame's own
bins near a bin edge, and late_claim of the claims run has such a context,
claimed at bin 7 once RX_EN is set again 40 ticks after a sync word at bin 4.
Its size counts as 127 when it hunted under 16 chips, so it never takes a
frame from a context that hunted longer. A context claimed by a detection
at the sync word's end hunts some 35 chips before it, since its replay
starts 71 words earlier. A late context that hunted 16 chips or more can
still take a frame with a smaller plain size, which the reference model's
late_claim family (40 runs) did not show.

A context's own flag is always clear at its sync, since a release or a
resume comes between two syncs of one context, so the test needs no
exception for it. The test compares 16 bits to
save flops, which makes arrivals 65,536 ticks (327.68 ms) apart look equal. A
frame whose sync ends 65,534 to 65,538 ticks after that of a frame still held
by a context is therefore dropped. No frame keeps a context that long by
itself, since the longest T-mode frame runs 6,960 ticks past its sync, so it
needs a context that waits over 290 ms for room in the FIFO.

Stale contexts
--------------

The round-robin scan releases a hunting context that nothing supports any
more. On its visit of context k it gives ``ctx_release`` and a
``nosync_pulse``, or ``ctx_retry`` alone when k holds an alternate bin
(``ctx_alternate``), when all of these hold:

- k is valid, ready, not committing and not in the running slot,
- k's ``synced`` flag is low and its ``ctx_live`` is low,
- ``(r - ctx_last) mod 1024`` lies in 134 to 895, where ``r`` is k's read
  pointer and ``ctx_last`` the low 10 bits of the replay start of the last
  detection that claimed k or moved its window, or of its alternate after a
  retry.

A replay start lies 71 words before its detection, so a distance of 134
means that the replay has passed the word 63 ticks after that detection.
The T template fires at most 48 ticks before the sync word ends, so the
sync word of the frame that the detection belongs to lies before it.
Distances of 896 and more are a replay that lies behind the detection's
start, as a replay held by PAUSE can. A retried hunt starts at the
alternate's replay start, and ``ctx_last`` becomes the start of a detection
at the retry's tick, so the distance reaches 134 only once the replay has
passed the word 63 ticks after the retry. A hunting tag keeps its own bins'
detections for 63 ticks after the last one (scheduler note, Merge rule), so
a T-mode frame whose own bins go quiet for 41 to 63 ticks in its preamble
still moves ``ctx_last`` before its sync word ends.

The release waits for the next visit when a slot starts on k in that cycle
or a slot ends in it, because that cycle may carry its own release and
``nosync_pulse``. A context that keeps up with the writer reaches the word
at about the tick at which it stops being live, so a context claimed by
noise, a tone or the last detections of a frame that has ended is freed
some 63 ticks after the last detection that joined it. Under PAUSE its
replay stops, and once PAUSE has cleared the release comes at the same word
of the replay as it would have without PAUSE. A context held by PAUSE until
it falls 1008 words behind is released by the overrun test instead.

A hunt that ends after 96 chips without a sync word gives ``ctx_retry`` in
place of the release and ``nosync_pulse`` when the context holds an
alternate bin, in the cycle after the slot's last store. The scheduler then
takes the alternate as if its detection claimed the context at that moment
(scheduler note, Merge rule). The tag moves to the alternate's bin, level
and replay start, ``ctx_last`` becomes that start, and ``ctx_new`` is set,
so the next slot starts a new hunt from that start with the initial words.
``ctx_retry`` keeps the scan off the context in its own cycle, and
``ctx_ready`` is low for the next two, until the read pointer holds the new
start.

Ended frames
------------

A synced context decodes until its frame commits or fails, also when the
signal has gone, for example a frame cut short that fails only at its first
CRC, 1,024 chips after the sync word. Meanwhile it must not keep absorbing
the next frame's detections. Two tests in the slot find such a context:

- Its weak-chip rate passes 64, a quarter of full scale. A chip past the
  sync word is weak when abs(D) >> 8, saturated at 255, lies under
  ``reference``, half the average of abs(D) >> 8 at the sync word. Each
  context has its own 8-bit rate register ``w``, cleared at ``ctx_init``
  and at a ``resume``, and every chip in the mode and data states steps it
  by w += (s - w) >>> 3, with s = 255 for a weak chip and 0 otherwise.
- The last 12 chips in the data state equal ``01`` and the T-mode sync word,
  so a new frame has started in the context's own bin and timing.

The average itself is ``magnitude`` m, with m += (abs(D) >> 8 - m) >>> 3
at each chip, and ``reference`` takes m / 2 at every hunting chip, so it
holds half the average at the sync word. Both are kept in state word 3.

Either test sets the context's ``ended`` flag after the slot's last store,
while the frame state is mode or data. The flag is cleared with
``ctx_release``, and the scheduler's ``ctx_ended`` input takes it (scheduler
note, Merge rule). From a rate of 0, three weak chips in a row pass the
limit (31, 59, 83), and a chip that is not weak takes an eighth of the rate
away, so a frame that has gone ends its context within a few chips. A later
frame whose tone lies on the context's bin keeps the average of abs(D) up,
but about half of the chips are weak there, so the rate settles near 128
and passes the limit as well. Noise can make a weak frame's chips weak
three in a row. Its context then stops absorbing early and its far detections claim
contexts that end in NO_SYNC, while the frame itself decodes on. The data
of a frame hold the sync pattern by chance, in about 1 of 4096 chip
positions, with the same effect.

Outputs
-------

=============================  ==================================================
port                           behaviour
=============================  ==================================================
``ctx_init``                   pulse in cycle 1 of a new context's first slot
``ctx_synced``                 the ``synced`` flags of Duplicate contexts, which
                               widen the scheduler's match span to 13 bins
``ctx_ended``                  the ``ended`` flags of Ended frames
``ctx_retry``                  pulse in the cycle after the slot's last store of
                               a hunt that failed, or at a stale context's scan
                               visit, when the context holds an alternate bin
``stage_wr_*``                 one write a data byte: address 64 ctx + index / 4,
                               data the byte in all four lanes, mask 0xFF in
                               lane index mod 4
``commit_valid``, ``_ctx``     pulse after the last store of the slot whose frame
                               completed; the context then needs no more slots
``commit_header0``             valid with ``commit_valid``: length (stored bytes),
                               mode, bin used, fine offset >>> 2, ``ctx_level``
                               of the context in that cycle
``commit_header1``             valid with ``commit_valid``: ``arrival``
``ctx_release``                after the slot's last store on a failure, no sync
                               or duplicate, on a slot start that finds an
                               overrun, on a scan visit that finds an overrun or
                               a stale context, in the cycle after a sync that
                               takes a holder's frame, and in the cycle after
                               ``commit_done``
``crc_error_pulse``            with the release of a failed frame (CRC, length
                               field, or a code word other than a T-mode
                               first byte)
``nosync_pulse``               with the release after 96 chips of hunt and with
                               the release of a stale context, neither when the
                               context holds an alternate bin
``overrun_pulse``              with the release of an overrun
=============================  ==================================================

The fine offset never exceeds 328 in magnitude, so ``fine >>> 2`` always fits
the 8-bit header field and needs no saturation.

The datapath, the decoder and the slot control run on a clock gated off while
no context is valid and no slot runs (``clock_gate``, test enable on
``scan_en``). The context macro and its capture register stay on ``clk`` for
the march.

Changes to the plan
-------------------

- The timing loop is of second order, with its own gains for the hunt, and
  has the hunt term (Arithmetic).
- Half-chip values and window sums are narrower, with the same values.
- The bin is taken at each slot start, and a new bin clears the fine offset.
- A slot uses 4 state words, and the first slot reads both words from the
  ring, so there is no start word.
- A length field without a block layout fails the frame.
- A finished frame ends its slot early.
- A context that syncs within two ticks of another context's arrival is
  released without a count (Duplicate contexts).
- A failed hunt starts again at an alternate bin, from the alternate's
  replay start, and a hunting context that no detection supports is
  released by the position of its replay (Stale contexts).
- A T-mode first byte that is no 3-of-6 code resumes the hunt (Frame state
  machine).
- At a duplicate sync the smaller fine offset keeps the frame (Duplicate
  contexts).
- A synced context whose chips turn weak is ended and absorbs no far
  detection (Ended frames).
