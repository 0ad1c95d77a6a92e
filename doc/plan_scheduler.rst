Scheduler and capture ring
==========================

The scheduler keeps eight context tags in flops and merges every detection
into one of them, claims a free context for it, or drops it. The capture ring
serves the writer and the demodulator. These notes add to the Scheduler and
Capture ring sections of the plan and rule where the two differ.

Merge rule
----------

A detection with tick D matches a context when all of these hold in the
detection's S3 cycle:

- the context is valid and is not released in that cycle,
- abs(bin - tag bin) <= 2, or <= 13 when ``ctx_synced`` of the context is
  high and ``ctx_ended`` (set by the demodulator) is low,
- 0 <= D - L <= 40 in 32-bit modulo arithmetic, or 0 <= D - L <= 63 for a
  detection within 2 bins while ``ctx_synced`` is low, where L is the tick
  of the last detection within 2 bins that matched the context before it
  was ended, or of the one that claimed it, or after a retry the tick of
  the retry,
- while ``ctx_synced`` is low, 0 <= D - C <= 121, where C is the tick of the
  claiming detection, or after a retry the tick before the retry.

Where a detection matches several contexts, the lowest-numbered one within 2
bins is used, or the lowest-numbered one if none is within 2 bins. A match
within 2 bins moves L of that context and resets its age, a dropped one as
well as an update, except on an ended context, where it moves neither. A
detection 3 to 13 bins from a synced tag is absorbed without moving L, so a
synced frame stops absorbing 40 ticks after its own bin has gone quiet.
While ``ctx_synced`` is low, a detection within 2 bins updates bin, level
and score when its level is strictly higher than the score. Every other
matching detection is dropped. With no match it claims
the lowest free context, counting one released in the same cycle as free,
and writes bin, level and score, and the replay start stays with the
claiming detection.

With no match and no free context the detection is lost, and lost_pulse is
high in cycle 3. It is still kept as the alternate of the lowest-numbered
hunting context within 13 bins and in its hunt span, when that context
holds no alternate yet or the detection's level is higher than the one
held. The alternate keeps the detection's bin, level, replay start and
clamp. A hunt that then ends without a sync word is retried at the
alternate (``ctx_retry`` from the demodulator) as if the alternate's
detection claimed the context at that moment:

- bin, level and score become the alternate's,
- the replay start becomes the alternate's, so the new hunt starts 71
  words before that detection,
- L becomes the retry's tick, so the window, the age and the hunt span
  count from the retry.

Each claim holds at most one alternate, and a release, a retry or a new
claim clears it.

The score is the level that an update must pass. It falls by one at each
tick while ``ctx_synced`` is low and PAUSE is clear, and stops at 0. Once
the context is synced its bin and level are fixed. The age counts ticks
since the last claim, retry or match that moved L, and stops at 63, and
``ctx_live`` is high while the context is valid and its age is below 63.

We use a span of 13 bins for a synced frame because a frame with plus or
minus 50 kHz deviation is detected up to 12.5 bins from its centre, and its
tones must not claim contexts while it is decoded. Only a detection within 2
bins may move the tag, because at a bin edge the detection 12.5 bins away
(the frame's tone at 50 kHz) can be stronger than the true one, and the
demodulator tolerates the 2 kHz error of a near bin but not 50 kHz. The
window slides because the T template already fires on the preamble up to 48
ticks before the sync word ends and the C template fires 32 ticks after it,
so a window fixed at the first detection let the late detections of one
frame claim a second context. A hunting tag keeps its own bin's detections
for 63 ticks, the span of its age, because the own bins of a T-mode frame
away from a bin centre can go quiet for over 40 ticks in a long preamble.
With the 40-tick window their next detections, some 10 ticks before the
sync word ends, found the window closed and were lost, and the stale scan
retried the frame's own context at a tone. Only the frame's own bin moves it, because the
detections of a following frame 3 to 13 bins away, or its tones, would
otherwise keep the window of a frame that has ended open for as long as
they come.

A context is not always claimed by its frame's own detection. A frame is
detected through its data and for some 16 ticks after it ends, so once its
context is released its last detections claim a new one, which hunts. A
tone, a side bin or noise can claim a context in the same way. A hunting
context takes only detections within 2 bins, so the next frame's own
detections claim a context of their own, and only up to 121 ticks after its
claim. Its hunt reaches 96 chips from the replay start, 71 words before the
claim, which is word C + 121, so a later detection cannot belong to the sync
word that this hunt can find. A retry starts the span again, as a claim at
that moment would. The span matters where the replay is held: under PAUSE a
hunting context would otherwise take every later frame within 2 bins. The
price of the 2-bin span is that a hunting frame's tones claim contexts too.
They never find the sync word, and the demodulator releases them with a
NO_SYNC count once no tone has joined them for 63 ticks and their replay has
passed the word 63 ticks after the last one that did (demodulator note,
Stale contexts). For that test the scheduler gives the demodulator
``ctx_last``, the low 10 bits of L as a replay start (L - 71): that of the
last detection that claimed the context or moved its window, or after a
retry that of the retry's tick.

When a tone takes the last free context, the frame's own detections 12 or 13
bins away find no context. The alternate keeps the strongest of them, so
once the hunt at the tone fails the same context hunts the frame at its own
bin, over the words that a claim by that detection would have hunted. This
also holds where the context was claimed long before the frame, for
example by the last detections of a frame cut short, whose hunt from its
own start would end before a T-mode frame's sync word. The alternate's
detection comes after the claim, so the second hunt starts no earlier than
the first did, and its ring words are still there.

A stale context can still find the next frame's sync word first, while it
demodulates that frame several bins off, and under PAUSE a side detection, a
tone or a retried alternate can hold a context over the frame's sync word.
The demodulator settles this at the second sync (demodulator note,
Duplicate contexts). The context with the smaller fine offset takes the
frame, since the carrier loop of a context hunting off the frame's bin runs
towards its limit, and live and level decide between equal offsets. A
context that hunted under 16 chips before the sync word counts as the
largest offset, since its loop has hardly moved, so a context claimed after
a frame's sync word, for example once RX_EN is set again, takes no frame
from one that hunted longer.

A synced context whose frame has ended goes on decoding until its CRC fails,
up to 1024 chips for a frame cut short. The demodulator sets ``ctx_ended``
once the frame's chips turn weak or the sync word appears again in the data
(demodulator note, Ended frames). From then on the context absorbs nothing,
so the next frame's detections 3 to 13 bins away claim a context of their
own. It still takes its own late detections within 2 bins while its window
is open, and they move neither its window nor its age, so the window closes
40 ticks after the last detection that moved it. We keep these detections
with the ended context because under full load a cut frame's late
detection would otherwise claim the last free context. A following frame
within 2 bins has its detections dropped there until the window closes,
and then claims its own context.

The falling score lets a frame's own detections take the tag back from an
early side detection as strong as they are, and lets a following frame
within 2 bins of a stale tag write its own bin and level, since the stale
score has fallen by the time it arrives. Under PAUSE the score stays, so a
held tag keeps its strongest detection and a later side detection must pass
it. Once the sync word is found the bin and level are fixed, so neither a
stronger frame nearby nor a late side detection above the fallen score can
move a frame that is being decoded, and the fine offset, which a new bin
clears, keeps converging. The demodulator takes the bin at each slot start,
so an update or a retry is seen from the next slot.

Pipeline
--------

A detection is counted from the cycle in which det_valid is high (cycle 0).
The scheduler takes a detection in every cycle and never stalls.

=====  ======  ===========================================================
stage  cycle   work
=====  ======  ===========================================================
S1     0       det_bin, det_level and det_tick - 71 are registered, with
               the clamp taken from ticks_written in this cycle
S2     1       compare against the eight tags and against the detection
               in S3
S3     2       update, claim or drop, with every tag field of the chosen
               context written at the end of the cycle and lost_pulse
               registered
S4     3       the clamp carried from S1 is stored
S5     4       ctx_ready is set
=====  ======  ===========================================================

So ctx_valid and ctx_new are high from cycle 3, ctx_start is final from
cycle 4 and ctx_ready is high from cycle 5. The demodulator copies ctx_start
into its read pointer one cycle after the clamp, and ready waits for that
copy, so the demodulator never starts a slot from a stale pointer. ready is
cleared with valid on release, and a release before cycle 5 cancels it.

We write all of a claimed context's tag at the end of S3, not only its valid
bit. Only the detection one stage ahead is then in flight. S2 compares the
new detection with it (bin, window and level) beside the eight tags, and S3
uses that result for the context whose bin and level the detection ahead
wrote or whose window it moved. A retry rewrites bin, level, score, start
and L in the same way, so a retried context takes no detection in its retry
cycle and S2 compares against the alternate's bin and level, and a window
from the retry, in it.
The outcome is exactly that of taking every detection whole, in arrival
order, in its S3 cycle.

Tag storage
-----------

The replay start of a claim is S = D - 71, so S1 converts every tick to its
start and the tags hold starts in place of ticks. Each tag keeps the ring
word (low 10 bits) of the unclamped start of the claiming detection, which
only a retry replaces, and the whole start of the last detection that
claimed it or moved its window (L), whose low 10 bits leave as
``ctx_last``. Starts differ exactly as ticks do, so the 40-tick window is
unchanged. The alternate holds the ring word of its detection's unclamped
start and its clamp bit beside its bin and level. A retry writes them into
the tag's start and clamp, and sets L to the current tick count less 71,
one subtract shared by the eight tags.

The window test must fit S2 with eight copies in parallel. A 32-bit subtract
followed by a compare is too deep for one cycle at the slow corner, so the
test is split. The low six bits are subtracted, which gives the low
difference and a borrow. The upper 26 bits of the difference are zero exactly
when tick + ~last + ~borrow sums to zero, and for a zero sum the carry into
each bit follows from the two bits below it. Every upper bit is therefore
checked on its own and the results are ANDed, with no carry chain.

The hunt span needs no compare of ticks. Each tag has a 7-bit count of the
ticks since its claim or retry, which stops at 127, and a hunting context is
in span while the count is 121 or less. The sweep of tick T ends within tick
T + 1, so every detection reaches S3 in the tick after its own, as the claim
did, and the count equals D - C.

The bin tests add the span to bin - tag bin in seven bits. The true value
lies in -31 to 44, so it lands in 0 to twice the span exactly when the bins
are within the span, and the negative values fall in 97 to 127.

ctx_start reads 0 while the context's clamp bit is set, else the stored
start. The clamp bit is set when ticks_written is 71 or less in the
detection's own cycle (S1) and carried with it. Taken later, a word written
in between could lift the clamp off a start that lies before the first word
written since rst_n; the replay model found that case.

Capture ring
------------

Word T lives in bank T[0] at row T[9:1]. The ring grants one requester a
cycle, the writer first:

- dm_grant = dm_req and no write and not bist_own.

A write enables only its own bank. A demodulator read of words w and w + 1
enables both banks, at rows w[9:1] + w[0] in bank 0 and w[9:1] in bank 1, so
an odd w reads word w + 1 from the next row of bank 0. Data follows two
cycles after the grant, when dm_valid is high for one cycle, and dm_data is
{word w + 1, word w}. The writer takes one cycle a tick, so a demodulator
read waits at most one cycle. No read is granted while the march owns the
banks, because the wrapper holds the functional enable low and no word would
come back. A request then waits until rst_n clears the ownership.

Where requests meet
-------------------

======================================  =============================================
requests in one cycle                   outcome
======================================  =============================================
sync found (``ctx_synced`` rising) and  the 2-bin span applies, because S3 reads
a detection 3 to 13 bins from the tag   ``ctx_synced`` as it stood in that cycle
release of a context and a claim in S3  the release acts first and the claim may
                                        take that context, which then stays valid
                                        with new set and ready clear
release of a context and a detection    the context matches nothing and the
in S3 that matches it                   detection claims a free context, possibly
                                        that one
release and ctx_init                    new is cleared
claim and ctx_init of one context       new is set
release in S4 or S5 of the claim        ready stays clear
retry of a context and a detection in   the context matches nothing in that cycle
S3                                      and is no spare for an alternate
retry of a context and a detection in   S2 compares it with the alternate's bin
S2                                      and level and a window from the retry,
                                        which the retry writes
writer and demodulator read             the writer wins and dm_grant follows in the
                                        next cycle
======================================  =============================================

Assumptions at the boundary
---------------------------

- det_valid and its fields, ctx_release, ctx_init, ctx_synced, ctx_ended
  and ctx_retry come from registers.
  S1 subtracts 71 from det_tick and S3 decodes ctx_release in the same cycle
  they arrive.
- det_mode reaches the scheduler but is not used, since the merge ignores
  the mode. Of tick_count only bit 0 is used, whose change marks a tick for
  the ages and scores; the window is taken from det_tick.
- S2 compares a level with the score as it will stand in S3, that is one
  less when a tick falls in the S2 cycle on a hunting context with a score
  above 0.
- The ages and scores belong to the context, so a claim resets them whatever
  they held before.
- A retry clears ctx_ready and sets ctx_new, so the demodulator copies the
  alternate's start into the read pointer before ready returns two cycles
  later.
