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

The sign-off mutant check on the first release 2.0 RTL left mutants 3 (ages
stop at 61, so no context goes stale) and 98 (the score's fall inverted)
alive, and missed both bars (26 and 13 of 20 in control would have been
needed). Two cases joined the claims run: side_preamble, a weaker preamble 2
bins from a hunting frame that must not move its bin, and stale_preamble, a
lone preamble whose context must be released within 128 ticks of its last
word. Each fails on its mutant ("bin 12, expected 10 +- 1" and "context
released in word 253 of the case, after word 243"). The mutant check then
read 26 of 30 and 14 of 20 in control (`signoff run --only mutants`, 1,028 s).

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

Layout
------

Run clean-66101e5 started `make signoff THREADS=10` from a clean clone of
commit 66101e5 at 00:50 on 2026-12-25. Its stages read:

::

  PLACE cells 43047 cell_area_um2 703114 wns_ns 0.074 tns_ns 0.000 hold_ns -0.553
  SCAN wns_ns 0.045 tns_ns 0.000 hold_ns -0.529
  CTS setup_slow_wns_ns 0.081 setup_slow_tns_ns 0.000 hold_slow_ns 0.137 hold_fast_ns 0.040
  ROUTE_REPAIRED setup_slow_wns_ns -0.871 setup_slow_tns_ns -113.026 hold_slow_ns 0.144 hold_fast_ns 0.050
  ROUTE drc_violations 0 antenna_nets 1 diodes 352
  ECO_BEFORE setup_slow_wns_ns 0.092 setup_slow_tns_ns 0.000 hold_slow_ns -0.041 hold_fast_ns -0.066
  ECO added 84 (sg13g2_dlygate4sd3_1 52, sg13g2_buf_1 14, sg13g2_antennanp 18)
  ECO rerouted_nets 961 drc_violations 0 antenna_nets 0
  ECO2_BEFORE setup_slow_wns_ns -0.461 setup_slow_tns_ns -6.492 hold_slow_ns 0.190 hold_fast_ns 0.000
  FINAL setup_slow_wns_ns -0.595 setup_slow_tns_ns -5.233 hold_slow_ns 0.203 hold_fast_ns 0.051

The first round fixed hold at the fast corner, and its rerouting of 961
nets left setup at -0.461 ns once extracted. The second round's own
estimate after repair was +0.041 ns, but its new buffers were routed long:
extracted, the final database read -0.595 ns, on buf_1 fanout buffers of
tick_count's bit 2 (0.53 and 0.70 ns on 0.09 and 0.12 pF) into the arrival
field of commit_header1 and the scheduler's s1_start. We stopped the run and
added a third round (commit 540a1c2) on the second round's extracted wires
that only resizes, against a margin of 0.1 ns. The change to
flow/makalu/eco.tcl leaves the commands of the first two rounds as they
were, so their databases were kept and `make finish views` carried on from
them in the same clone:

::

  ECO3_BEFORE setup_slow_wns_ns -0.595 setup_slow_tns_ns -5.233 hold_slow_ns 0.203 hold_fast_ns 0.051
  ECO3 resized 6 moved 4 reconnected 0 removed 0 antenna_buffers 0 split_drivers 0
  ECO3 rerouted_nets 17 drc_violations 0 antenna_nets 0
  FINAL setup_slow_wns_ns 0.153 setup_slow_tns_ns 0.000 hold_slow_ns 0.203 hold_fast_ns 0.051
  FINAL cell_area_um2 798904 antenna_nets 0 hold_buffers 610 hold_buffer_area_um2 9961 hold_buffer_pct 1.25

====================  ===========  ===========
figure                release 1.0  release 2.0
====================  ===========  ===========
logic cells, synth    35,219       36,003
setup, slow           +0.016 ns    +0.153 ns
hold, fast            +0.051 ns    +0.051 ns
power, full load      51.955 mW    53.628 mW
scan flops            5,610        5,722
====================  ===========  ===========

runs/signoff.csv was written from this build (`signoff run signoff/makalu.toml
--only bench,size,placement,routing,power,slack,constrained,exceptions
--record`, 7 passed, routing open on its tool row), with doc/scan_chains.txt
and doc/layout.png, at commit 55cd3aa.

A first `make signoff THREADS=10` on that build (at 7882adf) failed
electrical, 33 of 37: ring0's A_BIST_DIN[31] and [30] read 0.6396 ns
against 0.5952 at slow in every mode, on one net driven by a buf_1 repeater
(wire9238). We stopped it. Two tries with repair_design in the third round
failed: after the sizing it stopped with RSZ-0074 on a resized driver's net,
and before it, it put a buf_1 fanout buffer on tick_count's bit 2 that read
0.66 ns once routed (FINAL -0.609 ns); keeping the nets of critical paths
from it kept that net and the SRAM net alike. The third round now upsizes
the buffers that drive pins over their slew limit after its sizing (commit
18ffc6b): wire9238 went to buf_4, the pin read 0.197 ns, and the final
database came out as before with one more resized cell (7 in all, 19 nets
rerouted, FINAL +0.153 ns and +0.051 ns). runs/signoff.csv was recorded
again from it beside the sign-off run (only cell_area_um2 changed, 801,000
to 801,007), and committed as 4d9c838 before the command's record check.

Sign-off
--------

`make signoff THREADS=11` in the same clone, every flow stage up to date,
from 03:39 on 2026-12-25; sign-off command 63.6 minutes:

::

  N/A   lock         (the locked limits were not beside the clone)
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    7 of 7 items passed, 19 s
  PASS  placement    3 of 3 items passed, 102 s
  PASS  antenna      1 of 1 items passed, 105 s
  PASS  equiv        6 of 6 items passed, 108 s
  PASS  crossings    22 of 22 items passed, 115 s
  PASS  parasitics   3 of 3 items passed, 127 s
  PASS  bench        17 of 17 items passed, 128 s
  PASS  electrical   37 of 37 items passed, 129 s
  PASS  grid         11 of 11 items passed, 135 s
  PASS  corners      18 of 18 items passed, 136 s
  PASS  slack        78 of 78 items passed, 136 s
  PASS  coverage     3 of 3 items passed, 139 s
  PASS  constrained  33 of 33 items passed, 190 s
  PASS  clocks       35 of 35 items passed, 190 s
  PASS  exceptions   3 of 3 items passed, 190 s
  PASS  sdc          44 of 44 items passed, 191 s
  OPEN  routing      5 of 6 items passed, 405 s
  PASS  macros       15 of 15 items passed, 1117 s
  PASS  lvs          24 of 24 items passed, 1143 s
  PASS  power        5 of 5 items passed, 1997 s
  PASS  rtl          7 of 7 items passed, 2333 s
  PASS  ir           2 of 2 items passed, 2369 s
  PASS  drc          3 of 3 items passed, 2708 s
  PASS  mutants      2 of 2 items passed, 3177 s
  PASS  gatesim      24 of 24 items passed, 3532 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN makalu (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, faults

lock reads N/A because the clone has no copy of the locked limits beside
it; `signoff lock` in the working checkout passes. routing's top_layer item
is the 'tool:' row of signoff/pending. Our final checks all passed: the
floorplan check (utilization 52.9%), its planted keep-out wire failing,
scan shift through 8 of 8 chains, BIST through the TAP with IDCODE
0x35742001 and a planted fault found in each macro kind, 0 of 28 signals
unknown after reset on the RTL and the final netlist, current density
33.5% worst (TopVia1), hold buffers 1.25%. The clock report: clk 1.929 to
2.186 ns at slow (skew 0.257 ns), worst setup path +0.153 ns from tick
count bit 2 to the arrival field of commit_header1.

Not run: `signoff run --release`.

The stricter antenna run (`make antenna-strict`) reads "ANTENNA 32 gates
over 200, 10 over 220", worst 249.3, all at SRAM inputs. Release 2.0's flow
places no diodes at the SRAM pins, as release 1.1's ECO did.
