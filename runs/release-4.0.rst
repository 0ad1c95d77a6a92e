Release 4.0
===========

Release 4.0 is a new layout from the RTL. It changes the scheduler's retry
and ended-frame rules and the demodulator's stale, duplicate, ended and
first-byte rules for design review R24, and reads VERSION 0x05 and IDCODE
0x55742001.

Cause
-----

Release 3.0's rules still lost frames, or queued them 6 kHz and more from
their carriers, in four ways.

- A hunting context was released, or retried at its alternate bin, once
  its replay had caught up and no detection had joined it for 63 ticks. A
  T-mode frame's own context sees few detections in the long preamble, so
  under full load it was retried at the frame's tone and the frame was
  lost. A retry also replayed from the claim's start, so a context that a
  cut frame's last detection had claimed retried at the T-mode frame's bin
  but ended its hunt before that frame's sync word.
- A synced context was ended when its average in-chip discriminator fell
  under a quarter of its sync value. A following frame's tone on its bin
  kept that average up, and the context absorbed the following frame's own
  detections 12 and 13 bins away.
- Under PAUSE no context is live when it clears. At a duplicate sync the
  stronger tag took the frame, which could be a side detection's context 2
  to 3 bins off, and a retried context, whose age the retry had reset, took
  it from the held one. The stale release waited for the replay to catch up,
  which PAUSE prevents, so a context claimed by one frame's last detections
  hunted on into the next frame's sync word, 7.5 bins off. A context whose
  hunt found a sync word in the noise before its frame failed on its first
  byte once PAUSE cleared, after the frame's detections had all joined it.
- The correlator's templates are those of 50 kHz deviation, and the carrier
  loop steers by the rotation within a chip, which only 50 kHz turns by a
  quarter cycle. Neither changes in this release.

Fix
---

- The stale release goes by the replay's position: a hunting context that
  is not live is released, or retried, once its replay has passed the word
  63 ticks after its last detection (``ctx_last`` from the scheduler).
- A retry hunts from the alternate detection's replay start, with a window
  and hunt span that start at the retry.
- At a duplicate sync the context with the smaller fine offset at its sync
  takes the frame; live and level decide between equal offsets. A context
  hunting off the frame's bin runs its carrier loop towards its limit.
- A synced frame has ended when its rate of weak chips, whose in-chip
  discriminator lies under half its average at the sync word, passes a
  quarter. An ended context still takes its own late detections within 2
  bins, without moving its window, so that under full load they claim no
  context.
- A T-mode first byte that is no 3-of-6 code follows a sync word found in
  noise, so the context hunts on with no count.

Three versions were tried on the way and not kept:

- A 16-chip sync pattern (three preamble pairs and the sync word) cut false
  syncs in noise, but lost side_preamble, whose interfering preamble covers
  the frame's last preamble chips, in the model and on the RTL.
- The split average of the discriminator over chips decided 1 and 0, as
  the ended test, was no faster than the single average with a tone on the
  bin, since the tone's chips fall either way (model: 17 of 48 cut-frame
  pairs lost against 16 before).
- The alternate's full 32-bit start, with the window from the alternate's
  detection, cost some 1,500 cells (generic synthesis of the scheduler:
  6,430 against 5,300 for release 3.0) and took the placed utilization to
  52.5%, heading for 55.4% at the end. The ring word of the start and a
  window from the retry cost 5,835 and keep the model's families at 40 of
  40. Keeping the claim's window after a retry instead lost 7 of 40 of the
  full-load T-mode family.

Reference model
---------------

`python3 model/context_runs.py` plays each case of the defect at random, 40
runs a family, and counts the runs in which every whole frame is queued
once with bin and offset within 2 kHz of its carrier (run on main at
c64818f and on release 3.0's model at cc896c0, 4 workers):

===================================================  =============  ==========
family                                               release 3.0    4.0
===================================================  =============  ==========
full_tmode, the defect's full-load T-mode frame      35 of 40       40 of 40
full_tmode_edge, cut frames and the T-mode frame     32 of 40       40 of 40
anywhere
full_random, release 3.0's seven cut frames and a    37 of 40       40 of 40
whole C-mode frame at a random offset
cut_pair, a frame 50 kHz above a cut frame           28 of 40       40 of 40
pause_side, two frames held, the second on an edge   21 of 40       40 of 40
pause_retry, frames that fill every context          39 of 40       40 of 40
under PAUSE
pause_stale, a held context claimed by the frame     40 of 40       40 of 40
before
===================================================  =============  ==========

The reception limits of the interface note were measured with
`python3 model/reception_limits.py` on the model of c3742d9, whose rules
for a frame alone are those of this release (262 s, 4 workers). Every row
received the same frames as release 3.0's model in the same script, except
two outside the stated limits: amplitude 6 near a centre (71 of 90 against
74) and 85 kHz deviation (29 of 60 against 31).

Bench
-----

The claims run gained full_tmode_13, after_cut_tone, after_cut_pair,
pause_side, pause_retry, pause_stale, full_tmode_stale and pause_noise, and
the tolerance run tmode_edge and tmode_carrier. Each claims case fails on
release 3.0's RTL, or on 6568f3f for the last two, with the lines in the
test plan, and all pass on this RTL: the sign-off bench read 16 of 16
items on c64818f. `make tolerance` fails on tmode_deviation (3 of 6
frames), tmode_edge (its frame lost) and tmode_carrier (one record 2.86 kHz
off), the listed misses.
