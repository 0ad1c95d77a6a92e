Protocol models
===============

The scheduler hands a claimed context to the demodulator through ``ctx_valid``,
``ctx_start`` and ``ctx_ready``. The demodulator then replays the frame from
the capture ring behind the writer, two words per slot, with a read pointer
kept modulo the ring. We model-checked the handover and the replay in Murphi.
There are two models:

- ``model/murphi/replay.m`` follows the writer, the claim's handover and the
  demodulator's slots event by event, against a ghost copy of the ring.
- ``model/murphi/claim.m`` follows the scheduler's pipeline cycle by cycle,
  with every tag and register that the pipeline reads, and compares each
  decision with a reference that takes each detection whole, in arrival
  order.

``make model`` runs ``model/murphi/run.sh``, which generates each verifier with
rumur (Debian package ``rumur``, version 2025.02.02), compiles it with
``cc -O2 -mcx16``, runs it on four threads and fails if either model reports an
error or runs past five minutes. ``model/murphi/run.sh faults`` runs the planted
faults listed below and fails unless each one is caught. Both models are cut
down to the smallest size at which requests collide. A field that holds nothing
in a given state is undefined, so an idle register adds no states and a read
of one stops the checker.

Replay model
------------

One rule fires per event. The events are a writer request, a port cycle, the
three steps of a claim, a scan step, the start and end of a slot, a commit,
a pause, and a reset.

- The writer stores one word a tick and always wins the port. ``tick_count``
  and ``ticks_written`` move with the word.
- A claim takes a free context once the fill is done. S1 to S3 give the
  unclamped start, detection tick - 71. S4 fixes ``ctx_start``. In the cycle
  after S4, the demodulator's pointer copies ``ctx_start`` and ready rises.
- The scan holds one eligible context as the candidate. A context is eligible
  when it is ready, not committing and not in the running slot, and
  d = (tick_count - r) mod 1024 is neither 0 nor 1023.
- A slot starts from the candidate when the datapath is idle and PAUSE is
  low. It aborts with overrun if d >= 1008. Otherwise it reads words r and
  r + 1 in one access, which the writer can delay by a cycle. At its end r
  moves on by 2, and the frame goes on, completes (the context then waits for
  its commit) or fails.
- Reset may come at any time. It clears the tick count, the contexts and the
  slot, but not the ring.

A ghost copy of the ring records the tick of the word at every address, and
it forgets every word at reset. A ghost tick and a ghost distance follow each
context's replay independently of the 3-bit pointer, and every read is checked
against them.

=============================  ===========  ============
Quantity                       Model        Chip
=============================  ===========  ============
ring and pointer modulus       8 words      1024 words
overrun margin                 2 words      16 words
tick numbers                   modulo 16    modulo 2^32
contexts                       3            8
replay start lead              2 ticks      71 ticks
fill before detections         1 tick       64 ticks
=============================  ===========  ============

The model assumes the following timing, which the chip meets with room to
spare:

- A slot lasts less than a tick.
- A claim goes from S1 to ready within one tick.
- The scan visits every context within a tick.
- While PAUSE is low, a held candidate starts within a tick, and every
  eligible context gets a slot at least every other tick.

The model checks these properties:

- Every slot read returns words written since reset, for the ticks that its
  replay has reached.
- Overrun is flagged, at a slot start or in the scan, when and only when the
  writer is 1008 or more words ahead (6 in the model).
- After resets and pauses stop, every live context can still advance, abort
  or end (a rumur liveness property).

Claim model
-----------

One rule fires per clock cycle. In each cycle the inputs are an optional
detection from one of two sources, an optional writer access, which ends the
tick, PAUSE with that access, and one event from the demodulator: a
``ctx_release``, a ``ctx_init``, a sync of a ready context (which sets its
``ctx_synced``), a ``ctx_ended`` of a synced one or a ``ctx_retry`` of a
hunting one that holds an alternate bin.

=====  ==========================================================================
Stage  Work in the model
=====  ==========================================================================
S1     The detection is registered.
S2     Bin and window are compared against every tag, and the level against
       the tag's score. All three are compared against the detection in S3
       as well, whose level is the score it writes.
S3     Releases act first. A live context matches when the detection lies in
       its window and within the near span, or within the absorb span once
       the context is synced. Of several matches the lowest-numbered one
       within the near span is chosen, else the lowest-numbered one. The
       chosen context's window moves, and its bin and score are written when
       the detection is within the near span and above the score. With no
       match the detection claims the lowest free context, counting one
       released in this cycle, or is lost. For the context that the detection
       ahead wrote or whose window it moved, S3 takes the S2 result against
       that detection instead of the stale tag.
S4     ``ready_due`` is set (the clamp is in the replay model).
S5     ``ctx_ready`` rises unless the context was released.
=====  ==========================================================================

Ticks are kept as ages: ticks since the last matching detection in the tags,
and ticks since the detection in S1 and S2. Ages saturate at WINDOW + 2, which
gives the same window result as the 32-bit difference because detections
arrive in tick order (this is asserted). Detections have levels 1 and 2, and
a score runs from 2 down to 0. At each writer access the score of every
valid context that is not synced falls by one, down to 0, unless S3 wrote it
in that cycle. Source 0 sends from bin 0 and source 1 from bin 4, so no span
reaches from one source to the other. A frame is a source plus a generation
bit. Consecutive detections of a frame are at most WINDOW ticks apart, and a
source starts its next frame only after its last detection has left the
window.

The reference tag table applies each detection whole in its S3 cycle, after
that cycle's releases, and the tick's fall after it. The model checks these
properties:

- S3 makes the same decision as the reference (the context chosen, whether
  it is updated, the context claimed, or loss), and after every cycle the
  tags (valid, synced, bin, score, window and frame) equal the reference's.
- Under the reference a detection joins only its own frame's context. This
  checks the sources and spans of the model rather than the rule.
- With one bin a source, no two valid contexts hold the same frame.
- A context is ready only from the second cycle after its claim. By then
  ``ctx_start`` is final and the demodulator's pointer holds it.
- A valid context that is not ready has its claim in S4 or S5, so no claim
  can stall.

=============  =====  ======================================================
Constant       Model  Chip
=============  =====  ======================================================
CONTEXTS       2      8
WINDOW         1      40 ticks
NEAR_SPAN      0      2 bins (a hunting context's match, and an update)
ABSORB_SPAN    1      13 bins (a synced context's match)
levels         1, 2   0 to 255, the score as well
SENDERS        2, 1   any number of frames
BIN_SPREAD     1, 2   27 bins from a frame's tone to the other
WRITER_GAP     3      572 cycles or more
FILL_TICKS     1      64 ticks
=============  =====  ======================================================

``run.sh`` checks the claim model three times. Each run sets its own sources
and leaves out one kind of input:

==========  =========================  ====================================
Run         Sources                    Left out
==========  =========================  ====================================
claim       0 and 1, one bin each      sync events
claim_near  0 alone, bins 0 and 1      ``ctx_init``
claim_step  0 alone, one bin           nothing
==========  =========================  ====================================

In ``claim`` the near and absorb spans are equal in effect and every score
falls. In ``claim_near`` a detection in bin 1 lies outside the near span of a
hunting context in bin 0 and claims a context of its own, and once the first
context is synced a later detection matches a hunting and a synced context.
Ticks may end in any cycle in every run, a detection's S2 cycle included.

Rules the models decided
------------------------

The models decided the rules below, and the RTL holds all seven.

#. **Overrun during a pause.** The read pointer is kept modulo 1024, and
   overrun is tested only when a slot starts. A context that falls more than
   1024 - d words behind while PAUSE is set therefore comes back with d
   wrapped. Its next slot passes the test and reads words from a later lap
   (replay fault 3). With d near 75 this takes a pause of about 4.7 ms, and
   with d near 1007 only 17 ticks. We keep two rules:

   - The scan tests every context it visits, paused or not, and releases one
     with 1008 <= d <= 1022 with ``overrun_pulse``. Here d = 1023 is a pointer
     one word ahead of the writer, not an overrun.
   - No candidate is held while PAUSE is set.

   Keeping the read pointers as 32-bit ticks would also remove the wrap.
#. **Clamp with the detection's count.** ``det_tick`` is ``tick_count`` in the
   cycle of ``det_valid``, but S4 takes the clamp from ``ticks_written`` three
   cycles later. Suppose a word completes in between for a detection at tick
   70. Then ``ticks_written`` reads 72, and the start 2^32 - 1 is not clamped.
   The first slot reads word 1023, which has not been written since the reset
   (replay fault 2). The clamp is decided in S1 from ``ticks_written`` in the
   same cycle as ``det_tick`` (clamp while it is 71 or less) and travels with
   the detection.
#. **Ready after the pointer copy.** Ready must rise only after the
   demodulator's pointer holds the final ``ctx_start``, which is S5. One cycle
   earlier, the pointer still holds the unclamped start (replay fault 4 and
   claim fault 4).
#. **Eligibility excludes d = 1023.** After a slot, a context that has caught
   up sits one word ahead of the writer, with d = 1023. The slot-start test
   would read that as 1023 words behind and abort a healthy frame (replay
   fault 5).
#. **S3 substitution.** The outcome equals taking each detection whole in its
   S3 cycle only with all of the following (claim faults 1, 2, 3, 5, 6 and
   9):

   - The bin results and the level against the score are substituted for a
     context that the detection ahead wrote, and a claim counts as a write.
   - The window result is substituted for every context whose window the
     detection ahead moved, including one that it joined without writing.
   - A context released in the same cycle does not match.
   - A context released in the same cycle counts as free.
#. **Score after the tick's fall.** When a tick ends in a detection's S2
   cycle, the score falls after that cycle. A compare with the score as it
   stands then decides S3 against a score one level above the one that the
   merge rule gives, and a detection whose level equals the old score is
   dropped where the rule moves the tag to it (claim fault 11, found first
   on the RTL as it stood). S2 compares against the score that the cycle
   leaves, score - 1 when ``tick_step`` is high, ``ctx_synced`` is low and
   the score is not 0, else the score.
#. **Retry in the pipeline.** A retry writes the alternate's bin, level and
   score at the end of its cycle. A detection in S2 in that cycle that is
   compared with the old bin is decided one cycle later against a tag that
   no longer holds it. In the counterexample a detection at the tone's bin
   joins the retried context, where taking it whole after the retry would
   claim the other context (claim fault 20, found first on the RTL as it
   stood). The retry is ``ctx_retry & ctx_valid & ~ctx_release``, and two
   rules follow:

   - S2 compares a context retried in that cycle with the alternate's bin
     and level.
   - A context retried in a cycle is not live in that cycle's S3, so it
     takes no detection and keeps no alternate (claim fault 21). The
     reference skips it in the same way.

Results
-------

The counts below are exact. The times are from one run of ``run.sh`` on four
threads (``MODEL_THREADS=4``) on the shared 15-core build machine under load.

==========  ==========================================  ==========  ===========  ======
Run         Size                                        States      Rules fired  Time
==========  ==========================================  ==========  ===========  ======
replay      8-word ring, margin 2, 3 contexts           3,463,455   14,929,327   42 s
claim       2 contexts, 2 sources of one bin, window 1  1,288,064   32,083,544   112 s
claim_near  2 contexts, 1 source of two bins, window 1  1,531,276   41,124,232   145 s
claim_step  2 contexts, 1 source of one bin, window 1   79,380      1,501,220    6 s
==========  ==========================================  ==========  ===========  ======

Every run finds no error. Every cover point below is hit in a run:

- The writer takes the port from a slot read.
- A start is clamped after reset.
- The scan aborts an overrun, including during a pause, and a slot start
  aborts one.
- A detection is decided on the tag that the detection ahead has just
  written or moved.
- A claim takes a context released in the same cycle.
- A detection is lost while every context is busy.
- An update passes a score that has fallen to 0, and a detection within the
  near span is dropped because it does not pass the score.
- A synced context joins a detection outside the near span, a detection
  that matches a synced context and a higher-numbered hunting one within
  the near span goes to the hunting one, a detection of a frame that holds
  a context claims one of its own, and a synced context keeps its score at
  a tick (``claim_near`` only, since they need sync events or a second bin).

- A tick ends while a detection is in S2.

rumur counts a cover that is never hit as an error, so ``run.sh`` passes a
run with exactly the covers listed for it unhit and no other error. The
list gives each cover's reason.

The claim model was cut down for the new merge rule. With the tag's level
(``ctx_level``) beside the score, ``claim`` with sync events had passed 6.8
million states when it was stopped at 571 s, and ``claim_near`` with
``ctx_init`` 5.6 million at 563 s. Without the level, ``claim_near`` with
``ctx_init`` took 2,724,084 states and 258 s, too near the limit. So the
level is left out, ``claim`` has no sync events and ``claim_near`` no
``ctx_init``. Two contexts were kept from the earlier merge rule, under which
three contexts ran past the limit.

Release 3.0 runs
~~~~~~~~~~~~~~~~

The claim model now follows the release 3.0 rule (hunt span, ``ctx_ended``,
alternate bins with ``ctx_retry``, scores held under PAUSE) and the retry
rule above. It has not been brought to release 4.0, in which an ended
context still matches detections within its near span but moves neither
its window nor its age. In the model an ended context matches nothing, and
a match on one is an error. The stale release and the duplicate test lie
in the demodulator and neither model holds them. The table above is from
the model before release 3.0 and was not run again. We ran the following on
the shared build machine, one thread each unless stated:

=======================  ===============================  =======  ==========================
Run                      Change from ``run.sh``           Time     Result
=======================  ===============================  =======  ==========================
claim_retry              none                             300 s    stopped, no error
claim_retry              two threads                      300 s    stopped after 3,220,000
                                                                   states, 856,292 queued,
                                                                   no error
claim_retry              HUNT_SPAN 2                      400 s    stopped, no error
claim                    none                             400 s    stopped, no error
claim                    WRITER_GAP 2                     150 s    stopped, no error
claim_step               HUNT_SPAN 2, WRITER_GAP 2        46 s     invariant fails
=======================  ===============================  =======  ==========================

A run that stopped was ended by its time limit. No run of the release 3.0
model without a fault finished within the limit, so ``run.sh``
does not pass and no state count is given. Faults 20 and 21 are caught in
``claim_retry`` (209,948 and 97,575 states on one thread). Faults 1 to 19
were not run again on this model.

The run of ``claim_step`` with a hunt span of 2 ticks fails the property
that one frame holds two contexts only once one has lapsed, after 203,292
states and 14 steps. Frame A claims context 0, which hunts past its span,
so A claims context 1. Context 0 then finds its sync word and, as the
lower-numbered near match, takes every later detection of A, so the window
of context 1 closes while its hunt span still runs. Context 0 is released,
and the next detection of A claims it again. The RTL and the reference agree
on every step, so the merge rule itself allows the two contexts, which the
demodulator's duplicate rule must settle. The property is kept and this
failure stands open.

Counterexamples and bench tests
-------------------------------

Each fault is switched on by the model's FAULT constant and is caught in the
number of steps shown. ``run.sh faults`` runs on one thread, so it prints the
same shortest trace every time. Each fault names the bench test that must
cover the same case in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 24 40 24

   * - Fault
     - Change
     - Trace
     - Bench test
   * - replay 1
     - No clamp
     - One word is written after reset. A claim then starts 2 ticks before
       it, and the first slot reads an address that has not been written
       since reset (8 steps).
     - Frame right after reset: rst_n in mid-traffic, then a frame detected
       at ticks 64 to 70. Its replay starts at word 0 and the frame is
       received.
   * - replay 2
     - Clamp taken in S4, as in Scheduler and capture ring, Tag storage
     - A detection at tick 1 needs the clamp. A word completes before S4,
       ``ticks_written`` passes the limit, and the first slot reads a word
       from before the reset (12 steps).
     - Claim across a word boundary (scheduler unit bench): a detection at
       tick 70 with ``tick_valid`` in the 3 cycles after ``det_valid``.
       ``ctx_start`` is 0.
   * - replay 3
     - Overrun tested only at slot start, as in Demodulator, Scheduling
     - A context is held as the candidate, and PAUSE is set. Four words pass
       and the context is 9 words behind. After the pause its slot sees
       d = 0 and goes on (25 steps).
     - Long pause: PAUSE held for 6 ms (1,200 ticks) with frames in flight.
       Every context that is still reading aborts with an overrun, no slot
       reads a later lap, and the frames after the pause are received.
   * - replay 4
     - Ready one cycle before the pointer copy
     - A claim needs the clamp, and ready rises while the pointer still holds
       the unclamped start, so the first slot reads a stale word (7 steps).
     - Demodulator bench assertion: no slot starts for a context before its
       pointer equals ``ctx_start``.
   * - replay 5
     - Eligibility ignores d = 1023
     - A context catches up and ends a slot one word ahead of the writer. The
       scan holds it, and the slot start aborts it as an overrun (14 steps).
     - Caught-up context: one frame alone with no pause. No overrun is
       counted and the frame is received.
   * - claim 1
     - S3 uses the stale tag result for every context
     - Frame A is detected in cycles 2, 3 and 4. The first detection claims
       context 0 in cycle 4. In cycle 5 the second is decided on its S2
       result against context 0 while it was still free, and claims context
       1 (5 steps).
     - One frame detected in consecutive cycles: one context claimed, one
       record in the FIFO.
   * - claim 2
     - A context released in the same cycle still matches
     - Context 0 is claimed for frame A in cycle 4 and released in cycle 5.
       The next detection of A joins the released context instead of
       claiming (5 steps).
     - Release meeting a detection (scheduler unit bench): ``ctx_release``
       of a context in the cycle that a detection of its frame reaches S3.
       The detection claims a context.
   * - claim 3
     - A context released in the same cycle is not free
     - As claim 2, except the detection claims context 1 instead of the
       released context 0 (5 steps).
     - As claim 2, with only that context free. The detection claims it and
       nothing is lost.
   * - claim 4
     - Ready one cycle early
     - ``ctx_ready`` rises in cycle 4 after ``det_valid``, before the
       demodulator's pointer holds ``ctx_start`` (5 steps).
     - Scheduler unit bench: ``ctx_ready`` rises 5 cycles after
       ``det_valid``.
   * - claim 5
     - A claim not marked as written for the detection behind
     - As claim 1 (5 steps).
     - As claim 1.
   * - claim 6
     - Window substituted only after a write
     - Frame A holds context 0 with a window about to close. A weak
       detection of A, which does not pass the score, moves the window, and
       the next one, decided on the old window, claims context 1 (10 steps).
     - Sliding window (scheduler unit bench): detections of one frame at
       one level, each 40 ticks after the one before, two of them in
       consecutive cycles. One context is claimed.
   * - claim_near 7
     - Lowest-numbered match chosen, near or not
     - Frame A is detected in bin 0 and then twice in bin 1. The first
       detection claims context 0. The second lies outside the near span of
       hunting context 0 and claims context 1 in the cycle in which context
       0 finds its sync word. The third matches both and joins context 0,
       where the reference chooses context 1 (8 steps).
     - Near match first (scheduler unit bench): a synced context at bin B
       and a higher-numbered hunting one at bin B + 5, both in their
       windows. A detection at
       B + 5 joins the hunting context and leaves the window of the synced
       one where it was.
   * - claim_near 8
     - A hunting context matches within the absorb span
     - Frame A is detected in bins 0 and 1 in consecutive cycles. The first
       claims context 0, and the second joins it although context 0 is
       hunting, where the reference claims context 1 (5 steps).
     - Hunting span (scheduler unit bench): a detection 3 bins from a
       hunting context, inside its window, claims a context of its own.
   * - claim 9
     - Level result against the score not substituted after a write
     - Frame A is detected at levels 1 and 2 in consecutive cycles. The first
       claims context 0. The second is decided on its S2 result against the
       context while it was still free and is dropped, where the reference
       updates the score to 2 (5 steps).
     - Update behind a claim (scheduler unit bench): detections of one frame
       at levels L and L + 1 in consecutive cycles, the second 1 bin away.
       ``ctx_bin`` and ``ctx_level`` take the second.
   * - claim_near 10
     - The score falls after the sync
     - Context 0 is claimed at level 1, becomes ready and finds its sync
       word. At the next tick its score falls to 0, where the reference
       holds it at 1 (8 steps).
     - Synced score (scheduler unit bench): a synced context with score L.
       Five ticks later a detection at level L - 1 within 2 bins leaves bin
       and level as they were.
   * - claim_step 11
     - S2 compares with the score as it stands, as the RTL did before rule 6
     - Frame A is detected in one bin in consecutive cycles. The first
       detection claims context 0 and writes its level as the score. A tick
       ends while a later detection at that level is in S2, which finds it
       not above the score, and the score falls by one. S3 then drops that
       detection, where the reference updates the tag (6 steps).
     - None. The top-level bench cannot place a detection in the cycle of
       ``tick_step``, and the project has no scheduler unit bench (test
       plan, Not covered).
   * - claim_retry 20
     - S2 compares the old bin and score in the cycle of a retry
     - Frame A is detected in bins 0 and 1. Context 0 hunts at bin 0,
       context 1 at bin 1, and context 0 holds bin 1 as its alternate. A
       detection at bin 0 is in S2 when context 0 is retried to bin 1. In
       the next cycle context 1 is released and S3 joins the detection to
       context 0, where the reference claims context 1 (12 steps, the trace
       of rule 7).
     - None yet. It needs ``ctx_retry`` in the cycle after a detection at
       the tag's old bin.
   * - claim_retry 21
     - A context retried in a cycle stays live in that cycle's S3
     - A detection at bin 1 reaches S3 in the cycle in which context 0 is
       retried and joins it, where the reference skips context 0 (11
       steps).
     - As claim_retry 20, with the detection one cycle later.

What the models leave out
-------------------------

- Sizes. The models use the ring, contexts, window and spacing in the tables
  above. In the run ``claim`` one bin a source makes the near and absorb
  spans equal in effect, and with no sync events every score falls. The run
  ``claim_near`` has one source in two bins, so the spans, the near-first
  choice and the score held by a synced context are exercised. With a near
  span of 0 bins no detection is within the near span of two contexts, so
  the choice of the lowest-numbered among several near matches is not
  exercised.
- Levels are 1 and 2, so a score falls at most twice before it stops at 0.
- ``claim`` and ``claim_near`` keep ticks out of every cycle in which a
  detection is in S2, the case of rule 6, and with it the cases there that
  would pass. ``claim`` has no sync events and ``claim_near`` no
  ``ctx_init``, so ``ctx_new`` is checked in ``claim`` and ``claim_step``
  only.
- The score falls at the writer access that ends a tick, and a detection
  in that cycle has the old tick. In the chip it falls when ``tick_step`` is
  high, in the first cycle of the new tick, whose detection has the new
  tick.
- The tag's level (``ctx_level``), the age and ``ctx_live`` are not
  modelled. The level is written with the score from the same detection, so
  it would only repeat the check of the writes. The age restarts on the
  claim or match that moves the window, which is checked, and otherwise
  counts ticks alone.
- The claim model allows a release of any valid context. The demodulator
  releases only contexts it has served, so the model covers more than the
  chip does, including the release in S4 or S5 of a claim.
- The replay model does not model the scheduler's merging (the claim model
  does), and any free context can be claimed at any time after the fill. It
  does not model the frame queue beyond the wait for a commit, during which
  a context reads nothing and is not tested for overrun. It does not model
  duplicate contexts, the context macro, the march's ownership of the ring
  (which holds slot starts like PAUSE), or the bank split. Words w and w + 1
  are always in different banks.
- Neither model checks the frame mode, the arithmetic, or the lost and
  overrun counter values. The branches that count are checked, but the
  counts are not.
