Release 2.0
===========

Release 2.0 is a new layout from the RTL. It takes release 1.1's change
(LOSS without CRC_ERRORS) into the RTL and bench, reads VERSION 0x03 and
IDCODE 0x35742001, and changes the scheduler and demodulator for design
review R22.

Cause
-----

A frame was demodulated in a context that another detection had claimed:
the last detections of a committed frame, a tone 12.5 bins from a carrier,
a side bin or noise. Such a context hunted with a 13-bin absorb span, so it
swallowed the next frame's own detections, and R19's retag moved its bin
only for a frame 3 to 10 bins away and less than 6 dB weaker. A tone could
move a stale tag by the 2-bin update, the lowest-numbered of several
matching contexts took a detection even when it was the stale one, and the
first context to find a sync word kept the frame. The frame was lost, or
queued with a bin up to 12 bins from its own.

Fix
---

- A hunting context takes only detections within 2 bins of its tag. A
  synced one keeps the 13-bin span for its tones. A match within 2 bins is
  chosen before a further one.
- An update must pass a score that falls a level a tick while the context
  hunts, so the bin follows the frame's strongest recent detections. From
  the sync word on, bin and level are fixed. A first version kept updates
  after the sync against the fallen score, and the reference model then
  queued a frame at a bin edge with bin 12 for a carrier at bin 13.49
  (3.97 kHz off); fixing the bin at the sync removed it.
- Each context has an age since a detection last joined it. The
  demodulator releases a hunting context that is 63 ticks old once its
  replay has caught up (NO_SYNC), and at a second sync within two ticks a
  live context takes the frame from holders that are stale or weaker.
- The cost is a hunting frame's tones, which now claim contexts of their
  own and end in NO_SYNC, and about 780 cells: synthesis gives 36,003 logic
  cells against 35,219 for release 1.0's RTL on the same flow.

Bench
-----

The claims run holds nine cases, each written to fail on release 1.0's RTL
for the reason above. On that RTL (commit d7bffe1) it failed in all nine;
on release 2.0's RTL it passes (sign-off bench, run alone: 6 of 6 items).

============  ===========================================  ===================
case          release 1.0's RTL                            release 2.0's RTL
============  ===========================================  ===================
follow_edge   follower not received (FRAMES 1 of 2)        received, own bin
follow_weak   bin 23 for a carrier in bin 13 (42.4 kHz for  received, own bin
              5.4 kHz)
follow_far11  bin 14 for a carrier in bin 3 (6.0 kHz for   received, own bin
              -34.0 kHz)
follow_far12  follower not received                        received, own bin
chain_1       bin 7 for a carrier in bin 9                 all eight, own bins
chain_2       bins 1 and 3 for carriers in bins 3 and 6    all eight, own bins
chain_3       bin 7 for a carrier in bin 9                 all eight, own bins
chain_4       bin 4 for a carrier in bin 6                 all eight, own bins
false_claim   bin 12 and level 121 for a carrier in bin 18  received, own bin
============  ===========================================  ===================

The strong run's R13 check counted every claim around a frame and failed
once the frame's tone claimed a context. It now allows one claim for the
frame's own bins and one for each tone in the band, and requires every
claim to end in a counted release or a record. A mutant in which a frame's
exact C match claims a second context fails it (3 claims where 2 are
allowed, and 15 claims against 11 releases). A mutant with the window cut
to 34 ticks on the sliding window passes every run, since no case detects a
frame only at its two template matches. The test plan lists it.

Reference model
---------------

Frames sent alone in noise of 3 codes rms, on model/receiver.py before and
after the change (scripts outside the tree; interface note, Reception
limits, gives the set-up):

======================================  ==========  ==========
frames                                  before      after
======================================  ==========  ==========
within 0.1 bin of a bin edge, amp 20    693 of 720  720 of 720
to 120
any offset, amplitude 15 to 50          627 of 630  630 of 630
any offset, amplitude 40 to 124,        597 of 600  600 of 600
L = 9 to 60
worst carrier error, those 600          38.4 kHz    1.04 kHz
======================================  ==========  ==========

In 40 random eight-frame chains on the overlap note's conditions, every
frame was queued once at its own bin after the change.
