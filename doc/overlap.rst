Overlapping frames
==================

A T-mode or C-mode frame is sent at 100 kchip/s with plus or minus 50 kHz
deviation, so it occupies about 200 kHz of spectrum. The offsets that the
chip searches span only plus or minus 64 kHz. Every frame therefore covers
the carrier of every other frame, and no bin or filter can separate two
frames that are on air at the same time. The bins tell frames apart only at
detection, because the 32-chip correlation falls off within a bin or two of
the carrier. The demodulator's half-chip windows pass the whole band, so
whatever else is on air during a frame's data reaches its discriminator.

The figures below come from the receiver model in model/receiver.py at
commit 9f1e316, run from the repository root. Amplitudes are in codes of the 8-bit samples, and the
noise has a standard deviation of 3 codes on I and on Q.

Frames in a chain
-----------------

Frames that overlap only in preamble and postamble are all received. The
workload case holds eight short frames, mixed in mode, at offsets at least
12 kHz apart, each starting in the postamble of the one before. No data chip
of any frame overlaps another frame's signal. They are on air from 0.400 ms
to 13.764 ms.

::

    python3 model/run_model.py workload

===  ==========  =====  ==========  =========  ===  =====  =====
no   mode        L      offset      amplitude  bin  level  tick
===  ==========  =====  ==========  =========  ===  =====  =====
0    T           9      +42.44 kHz  40         22   187    175
1    C format A  9      -18.14 kHz  18         7    168    547
2    C format B  12     +18.14 kHz  25         16   177    856
3    C format A  9      -42.44 kHz  32         1    181    1180
4    T           9      +6.01 kHz   15         13   161    1500
5    C format B  12     -30.27 kHz  22         4    169    1872
6    C format A  9      +30.27 kHz  28         19   178    2196
7    C format B  12     -6.05 kHz   20         10   171    2504
===  ==========  =====  ==========  =========  ===  =====  =====

The model receives all eight with correct bytes and counts 12 NO_SYNC, from
contexts that the frames' tones and last detections claimed. With the
scheduler's 40-tick merge window fixed at a context's first detection
instead of sliding, it still queues each frame once, since the duplicate
test drops the second copy. Every offset lies within 0.15 bin of a bin
centre. Near the edge of a bin the correlation loses up to 7 dB, which the
reset THRESHOLD of 0x20 allows for.

A frame that starts in the postamble of the one before often finds a context
that the earlier frame's last detections claimed, and a tone or noise can
claim one in the same way. Before its sync word such a context takes only
detections within 2 bins of its tag, so the new frame's own detections claim
a context of their own whatever its level and distance (scheduler note,
Merge rule). The stale context is released once no detection has joined it
for 63 ticks and its replay has passed the word 63 ticks after the last one
that did (demodulator note, Stale contexts). Where it still reaches the new
frame's sync word, the context with the smaller fine offset there, the one
nearer the carrier, keeps the frame.

The same holds after a frame cut short. Its context decodes on to its CRC,
but it absorbs nothing once its chips have turned weak or the next frame's
sync word has come in its data. A following frame whose tone lies on the
cut frame's bin keeps the signal there up, but about half of the cut
frame's chips are then weak, so the context ends all the same. Where every
context is busy and a tone of the new frame, or the last detections of a
cut frame, took the last one, that context hunts the frame again at its
own bin. The new hunt starts 71 words before the frame's own detection, as
if that detection had claimed the context, so it covers the frame's sync
word even after a long T-mode preamble.

The bench's claims run holds followers at a bin edge, 7.5 dB weaker, and 11
and 12 bins away, four chains on the conditions above, frames right after a
cut frame 9 and 13 bins away and with a tone on the cut frame's bin, and a
C-mode and a T-mode frame that start while seven cut frames hold the other
contexts. Each frame is queued once at its own bin.

Overlapping data
----------------

When the data of two frames overlap, at most the stronger is received. In
the collide case a T-mode frame (amplitude 12.6) is detected and claims a
context, and 60 chips later a C-mode frame 10 dB stronger starts over its
data. The weak frame fails at its first invalid 3-of-6 code word, past its
first byte, and counts in CRC_ERRORS. The strong frame is received.

::

    python3 model/run_model.py collide

We measured the capture margin with two frames of L = 20 that start within
two chips of each other, in random modes, near the centres of two random
bins among 1, 4, 7 and so on to 22, so at least 3 bins (12 kHz) apart, each
within 0.1 bin of its centre. The stronger frame has amplitude 40, and the
other is weaker by the given difference. Each row is 40 trials, and the run
took 40 s on 4 workers beside other runs.

::

    python3 model/run_model.py --capture --trials 40 --differences 2:10:1

==========  ==================  ==============
difference  stronger received   weaker received
==========  ==================  ==============
2 dB        0                   0
3 dB        5                   0
4 dB        14                  0
5 dB        34                  0
6 to 9 dB   40 each             0
==========  ==================  ==============

The capture margin is 6 dB. From there on the stronger frame was received in
every trial. The weaker frame was never received.

Eight frames at once
--------------------

A frame is received only when its power exceeds the sum of the other
frames' power by the capture margin. At most one frame of any set can exceed
the sum of the others at all, since the power of that frame alone is more
than any other frame's. So of frames whose data overlap fully, at most one
can be received. With eight frames at comparable levels every frame sees
seven interferers, 8.5 dB more than its own power when the levels are
equal, and none is received. This holds for any receiver of this bandwidth
that recovers each frame on its own and treats the others as noise, because
the interferers lie inside the frame's own spectrum and no filter removes
them.

::

    python3 model/run_model.py --capture --frames 8 --trials 12 --differences 0:25:3

=============================  ==================
each of the other seven lower  strongest received
=============================  ==================
0 to 12 dB                     0 of 12
15 dB                          7 of 12
18 to 24 dB                    12 of 12
=============================  ==================

The run took 16 s on 4 workers beside other runs. The eight frames lie near the centres of
bins 1, 4, 7 and so on to 22, in random order. The strongest of eight is
received once it leads each of the others by 18 dB, which puts it 9.5 dB
above their sum. No weaker frame was received in any trial. The eight
contexts therefore serve frames that overlap in time at their headers and
postambles, and frames whose replay lags the writer, not frames whose data
are on air together.
