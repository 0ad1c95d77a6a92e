Protocol models
===============

A claim reads its start word from the capture ring into the new context's
start-word register, and the demodulator then replays the frame from the ring
behind the writer. We model-checked this protocol in Murphi before writing the
RTL of the scheduler and the capture ring. There are two models:

- ``model/murphi/replay.m`` follows the ring's requesters event by event.
- ``model/murphi/claim.m`` follows the scheduler's claim pipeline cycle by
  cycle, with every table the pipeline reads.

``make model`` runs ``model/murphi/run.sh``, which generates each verifier with
rumur (Debian package ``rumur``, version 2025.02.02), compiles it with
``cc -O2 -mcx16``, runs it on four threads and fails if either model reports an
error or runs past five minutes. ``model/murphi/run.sh faults`` runs the planted
faults listed below and fails unless each one is caught. Both models are cut
down to the smallest size at which requests collide. A field that holds nothing
in a given state is undefined, so an idle register adds no states, and a read
of one stops the checker.

Replay model
------------

One rule fires per event: a request, a port cycle, a claim, the start or end
of a slot, a frame end or a reset.

- The writer stores one word a tick and always wins the port.
- Once the fill is done, a claim may take any free context. It computes the
  start word, clamps it and requests one ring read. The word lands in the
  start-word register a cycle later, and this sets ready.
- The demodulator runs one slot at a time, for ready contexts only. A slot
  first tests for overrun and for the word it needs next. It then reads words
  p and p+1 in one access. The first slot reads only p+1, because it takes p
  from the start-word register. At the end of the slot the pointer moves 0, 1
  or 2 words, as the timing loop moves the sample window.
- The port serves the writer first, then start-word reads, then the slot. Read
  data stays in the pin capture registers for one cycle, and the next port
  cycle hands it to its requester. Data that reaches a requester that is not
  waiting for it is an error.
- Reset may come at any time. It clears the tick counter, the contexts and all
  requests, but not the ring.

A ghost copy of the ring records the tick of the word at every address and
forgets all words at reset. Every read is checked against it.

=============================  ===========  ============
Quantity                       Model        Chip
=============================  ===========  ============
ring                           8 words      1024 words
overrun margin                 2 words      16 words
tick numbers and pointers      modulo 16    modulo 2^32
contexts                       3            8
start word behind the writer   3 words      72 to 75 words
fill before detections         1 tick       64 ticks
=============================  ===========  ============

The model assumes two things about timing. A slot's test and its read have at
most one writer access between them, and so do a claim and its start-word
read. Every ready context gets a slot at least every other tick. In the chip
a slot is shorter than a tick and every ready context gets a slot each tick,
so the model allows more than the chip does.

The model checks these properties:

- Every ring read returns the word written since reset for the tick it asks
  for.
- No replay starts later than the clamped start word.
- A slot aborts with overrun when, and only when, the writer is 6 or more
  words ahead of its pointer (1008 in the chip). This distance is counted
  separately from the pointer arithmetic.
- A slot waits only when the word it needs has not been written yet.
- The first slot finds its own start word in the register.
- A context waiting for its start word has the read in the capture registers.
- After resets and frame ends stop, every live context can still advance its
  pointer or abort (a rumur liveness property).

Claim model
-----------

One rule fires per clock cycle. In each cycle the inputs are an optional
detection from one of two sources, an optional writer access and an optional
release by the demodulator.

=====  ==========================================================================
Stage  Work in the model
=====  ==========================================================================
S1     The detection arbiter registers one detection.
S2     Bin (within 2) and tick (0 to WINDOW ticks after first_tick) are compared
       against every valid tag except the one claimed in S4, against the
       detection in S3 and against the claim in S4.
S3     The detection updates a context if a tag or a claim in flight matched.
       Otherwise it claims the lowest free context and sets its valid bit, or
       is dropped and counted when no context is free.
S4     A claim writes bin, first_tick and level. An update compares its level
       with the tag as it stands and writes bin and level if it is stronger.
S5     The start-word read is requested. If the writer takes the port, S5 holds
       for a cycle and S1 to S4 hold with it.
S6     The address is registered at the macro.
S7     The word is in the pin capture register. It is written to the
       start-word register at the end of the cycle, and ready is set.
=====  ==========================================================================

Ticks are kept as ages since the event (a detection, a first_tick). Ages
saturate at WINDOW + 2, which gives the same compare result as the 32-bit
difference because detections arrive in tick order (this is asserted). Each
source sends in one bin (0 and 4, which are never within 2 of each other) at
levels 1 and 2. A frame is a source plus a generation bit. All of a frame's
detections fall within WINDOW ticks of its first one. A source starts its next
frame only after its last frame's detections have left the window, because a
frame lasts far longer on air than 40 ticks. Ghost fields record which frame
each context holds and whether its start word has landed.

The model checks these properties:

- No two valid contexts hold the same frame.
- A claim takes only a context that holds no frame.
- A detection merges only into its own frame's context.
- A detection whose frame holds a context is never counted as lost. The lost
  branch is taken only when no context is free.
- An update that writes the tag raises its level.
- A start word lands only on a valid context that is not yet ready.
- A valid context that is not ready has its start-word read in S4 to S7.
  Because S5 holds for at most one cycle in every WRITER_GAP, this invariant
  together with rumur's deadlock test rules out a stuck claim.
- The demodulator serves only contexts whose start word has landed.

=============  =====  ============================================
Constant       Model  Chip
=============  =====  ============================================
CONTEXTS       2      8
WINDOW         1      40 ticks
BIN_REACH      2      2 bins
WRITER_GAP     3      572 cycles or more between writer accesses
FILL_TICKS     1      64 ticks
=============  =====  ============================================

Rules the models decided
------------------------

The descriptions of the claim pipeline and the replay left these rules open,
or the models showed that a literal reading of them fails. The RTL follows
the rules as written here.

#. **Back-pressure behind S5.** The plan says only that S5 waits for the
   writer. With claims of two frames in adjacent cycles, the second claim
   reaches S4 while the first is held in S5 (claim fault 5). When S5 loses the
   port, S1 to S5 therefore hold for that cycle and the detection arbiter keeps
   its detection. S6 and S7 move on. The claim-to-read latency is six cycles
   without contention and seven when the writer's cycle falls on S5.
#. **Tag compare in S2.** S3 sets valid one cycle before S4 writes bin,
   first_tick and level. As a result, S2 sees a valid tag that still holds the
   previous frame's fields (claim fault 4). S2 masks the tag of the context
   being claimed in S4 and uses its compare against that claim instead.
#. **Compare against S3.** S3 decides in the same cycle that S2 compares, so
   S2 compares against the detection in S3 whatever that detection becomes.
   A cycle later, S3 uses the match only if that detection became a claim.
   When S2 matches both S4 and S3, the claim in S4 is preferred.
#. **Stronger test.** The compare against claims in flight does not cover an
   update one cycle ahead, so a test made in S2 or S3 reads a level that is
   about to change (claim fault 6). The level test and the write are both
   made in S4. A detection of equal level is not stronger and leaves the tag
   as it is.
#. **Release during a claim.** The demodulator may release a context at any
   time, and releases win over a same-cycle update. If a context matched in
   S2 is released before S3, S3 drops the detection without counting it. S4
   writes an update only if the target is still valid. A later detection of
   the same frame matches nothing and claims a new context.
#. **Clamp.** The replay start is clamped with a saturating count of words
   written since rst_n (the fill counter, made wide enough to pass the start
   offset), not by comparing the tick counter (replay fault 2). At 200,000 ticks/s the 32-bit tick
   counter wraps about every 6 hours. A compare on the tick counter would then
   clamp again, and the replay would start after the sync word.
#. **Tick and pointer arithmetic.** Every compare between ticks, pointers and
   the writer uses the difference modulo 2^32. A plain compare after the wrap
   makes a context wait for a word that is already in the ring (replay fault 6).
#. **Overrun test.** The overrun test is made at the start of each slot of the
   context, before its ring read, on the pointer loaded with the context's
   state. A slot's test and read have at most one writer access between them,
   so a margin of one word is enough (replay fault 4 reads an overwritten word
   without it), and 16 words leave ample room. Because every ready context
   gets a slot each tick, the flag is raised in the first slot after the
   writer reaches 1008 words ahead.
#. **Held requests.** A start-word read that loses the port to the writer stays
   requested (replay fault 5). It does not retry later from the context.
#. **First slot.** The first slot takes the start word from the register and
   reads only the next word from the ring. It waits until that word is
   written.

Results
-------

The counts below are exact. The times are for four threads on the shared
15-core build machine.

=========  ====================================  ==========  ===========  ======
Model      Size                                  States      Rules fired  Time
=========  ====================================  ==========  ===========  ======
replay.m   8-word ring, margin 2, 3 contexts     2,020,950   9,653,434    21 s
claim.m    2 contexts, 2 sources, window 1 tick  2,742,356   34,210,116   52 s
=========  ====================================  ==========  ===========  ======

Neither model found a fault in the design as decided above. Every cover point
was hit. Among them are the writer winning the port over a start-word read
and over a slot, an overrun abort, a clamped start after reset, a detection
merging into a claim one and two cycles ahead, claims of two frames in
adjacent cycles, a claim waiting in S4 behind a held S5, and a counted drop
with no context free.

The replay model with a 16-word ring and 3 contexts took 488 s and reached
35,140,286 states, so we kept 8 words. The claim model with 3 contexts had
passed 16 million states when it was stopped at 400 s, and with two bins a
source it had passed 27 million states after 675 s without finishing. Both
were cut back to the sizes in the table.

Counterexamples and bench tests
-------------------------------

Each fault is switched on by the model's FAULT constant and is caught in the
number of steps shown (``run.sh faults`` runs on one thread, so it prints the
same shortest trace every time). Each one names the bench test that must cover
the same case in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 26 40 22

   * - Fault
     - Change
     - Trace
     - Bench test
   * - replay 1
     - No clamp of the replay start
     - One word is written after reset. A claim then starts 3 words back at a
       word not written since the reset, and its start-word read fails (4
       steps).
     - Frame right after reset: rst_n in mid-traffic, then a frame detected
       64 to 70 ticks after the reset. The replay starts at word 0 and the
       frame is received.
   * - replay 2
     - Clamp by comparing the tick counter
     - Sixteen writes wrap the tick to 0. A claim clamps to the tick counter
       and starts at the word about to be written instead of 3 words back (33
       steps).
     - Frame across the tick wrap: the tick counter is forced to 2^32 - 40,
       and a frame is detected just after the wrap. The replay starts at the
       detection tick - 71 and the frame carries its wrapped arrival tick.
   * - replay 3
     - Demodulator serves valid contexts
     - A context is claimed two words after reset, and its first slot starts
       before the start-word read is granted (6 steps).
     - No slot before ready: an assertion on every claim of the workload run.
   * - replay 4
     - Overrun only once the pointer's word is gone (9 words)
     - A context advances 0 words in two slots. Its slot test sees the writer
       8 words ahead and passes, and then the writer stores word 8 over word 0
       before the read (28 steps).
     - Context held to the overrun margin: one context's slots are held by
       force until the writer is 1008 words ahead. Overrun is flagged and
       counted in its next slot, no read returns another tick's word, and the
       other frames are received.
   * - replay 5
     - Start-word request dropped when the writer wins
     - The writer takes the port from a claim's read. The context then waits
       for a start word that no one reads (5 steps).
     - Claim against a writer access: S5 is timed onto the writer's cycle. The
       context becomes ready one cycle late and the frame is received.
   * - replay 6
     - Wait test on plain tick numbers
     - A claim at tick 15 starts at word 12. The tick wraps to 0, and the
       slot waits although word 13 is in the ring (35 steps).
     - Catching up across the tick wrap: the counter is forced as in replay 2
       and a long frame is demodulated through the wrap. The frame is received
       without overrun.
   * - claim 1
     - Valid set in S4
     - Frames A and B are detected in cycles 2 and 3. In cycle 5, S3 finds
       A's context 0 still free and gives it to B (5 steps).
     - Two frames detected in adjacent cycles: two frames at least 3 bins
       apart, with two contexts free. Both are claimed and received.
   * - claim 2
     - S2 omits claims in flight
     - Frame A is detected in cycles 2 and 3. The first detection claims
       context 0 and the second claims context 1 (5 steps).
     - One frame detected in adjacent cycles: detections within 2 bins, one
       and two cycles apart. One context is claimed and one frame is queued.
   * - claim 3
     - Demodulator serves valid contexts
     - A context is claimed in cycle 4 and can be served before its start
       word lands (4 steps).
     - No slot before ready, as for replay 3.
   * - claim 4
     - S2 compares every valid tag
     - Frame A is detected in cycles 2 to 4. In cycle 5 the third detection
       compares against context 0, which A's claim in S4 has not written yet
       (5 steps).
     - Detection during a tag write: a context is released early and
       reclaimed, and a late detection of its old frame arrives while the new
       claim is in S4. No update reaches the new frame's tag.
   * - claim 5
     - S1 to S4 do not hold behind S5
     - Frames A and B are detected in cycles 2 and 3. In cycle 6 the writer
       takes the port while A's read is in S5 and B's claim is in S4 (6
       steps).
     - Two claims against a writer access: as claim 1, with the first S5 on
       the writer's cycle. Both contexts become ready and both frames are
       received.
   * - claim 6
     - Stronger test made in S2
     - Frame A is detected at levels 1, 2 and 2 in cycles 2 to 4. The third
       detection was found stronger than level 1 in S2, and it writes its
       level and bin again over the second detection's level 2 (7 steps).
     - One frame rising in level: detections of one frame that are weak,
       then strong, then medium, in consecutive cycles. The queue header
       carries the strong detection's level and bin.

What the models leave out
-------------------------

- Sizes. The models use the ring, contexts, window and tick spacing in the
  tables above. The replay model's pointers wrap at 16, which is enough
  because no ready context falls more than a ring behind between its slots.
- The claim model uses one bin a source, so an update never moves a tag's
  bin. It has two sources, two levels, and no frames of one source that
  overlap in the window. Detections that start a new frame within the window
  of a context that is still live are merged by the rule itself and are not
  a fault.
- The claim model does not compute the replay start value (the replay model
  checks it) or the frame mode, which the merge ignores. It leaves out the
  demodulator's own ring reads, which never stall S5, and the value of the
  lost counter. The branch that counts is checked, but the count is not.
- In the replay model, claims come from no pipeline. Any free context can be
  claimed at any time after the fill, which covers every order the pipeline
  can produce.
- Neither model covers the wait for room in the host FIFO. A context that
  waits there has finished reading the ring, so it must be exempt from the
  overrun test, or its frame would be lost after all.
- Resets other than rst_n, BIST ownership of the ring macros, and the bank
  split are not modelled. Words w and w+1 are always in different banks.
