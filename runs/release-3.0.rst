Release 3.0
===========

Release 3.0 is a new layout from the RTL. It changes the scheduler, the
demodulator's context rules and both of its loops for design review R23,
and reads VERSION 0x04 and IDCODE 0x45742001.

Cause
-----

Release 2.0's rules still let a context that another detection had claimed
or held take a frame's detections or its sync word, in three ways, and the
timing loop did not follow the T-mode tolerance of EN 13757-4.

- With every context busy, a frame whose tone 12.5 bins away was detected
  first lost the last free context to it. The tone's context hunted only
  within 2 bins, so the frame's own detections found nothing and were
  counted in LOST. The tone's context failed its hunt and the frame was never
  queued.
- A synced context decodes up to its CRC, 1,024 chips after the sync word
  for a frame cut short, and took every detection within 13 bins while its
  40-tick window was open. Each absorbed detection moved the window, so the
  detections of the next frame, and its tones near the cut frame's bin, kept
  it open, and the next frame never claimed a context.
- Under PAUSE no context is live when it clears. The first context to reach
  a sync word kept the frame, which could be a tone's context 11 or 12 bins
  off. A held score kept falling, so a late side detection moved the tag,
  and a held hunting context took a later frame within 2 bins.
- The timing loop corrected at most half a sample every two chips, so it
  followed about 3% of chip-rate error, where the standard allows 10%.

Fix
---

- With every context busy, a lost detection within 13 bins of a hunting tag
  is kept as that tag's alternate bin, the strongest one held. A hunt that
  fails then starts again from the same replay start at the alternate bin,
  with no NO_SYNC count. LOST still counts the detection.
- A hunting context takes detections only up to 121 ticks after its claim,
  the last word its 96-chip hunt reaches. A synced context's far absorptions
  no longer move its window.
- The demodulator marks a synced context ended when the average of its
  in-chip discriminator falls below a quarter of its value at the sync
  word, or when its data chips show 01 and the sync word. An ended context
  matches no detection.
- Scores stay while PAUSE is set, and at a duplicate sync the stronger tag
  takes the frame where neither context is live.
- The timing loop is second order on the sign of the timing error, with
  gains for the hunt's transitions, its edgeless chips and the data, and the
  fine offset steps by 4, one unit of the header's offset.

The first version compared each tag's 32-bit start against the detection's
for the hunt span, and cost 2,333 cells in a generic synthesis of the
scheduler (6,509 against 4,176 for release 2.0). A 7-bit count of ticks
since the claim does the same for 1,096 (5,272). The first version of the
resync test also looked at the 16 mode chips, where C mode format A ends in
the sync word's last 12 chips. Every format A frame then ended its own
context, its later detections claimed contexts that took the format word
for a sync word, and the strong and interrupted runs failed (26 CRC errors
in strong). The test now looks at data chips only.

The claim model (model/murphi/claim.m), brought to the new rules, stopped on
the first retry logic after 254,001 states: a detection in S2 in the cycle
of a retry was compared against the tag's bin from before it, so in S3 it
joined the retried context where taking it whole would have claimed
another. A retried context now takes no detection in its retry cycle, and S2
compares the next detection against the alternate's bin and level (commit
c00e037, 156 more cells). The layout run that had started on the earlier
RTL was stopped at its detailed routing and started again.

Synthesis gives 37,780 logic cells against 36,099 in release 2.0's build
(run clean-66101e5) on the same flow.

Bench
-----

Eight cases, written from the defect's descriptions and not from the RTL,
each fail on release 2.0's RTL (the test plan lists each
failure). On release 3.0's RTL, run by `signoff run signoff/makalu.toml
--only design,bench` on the release's commit:

===============  =================================  ==============================
case             release 2.0's RTL                  release 3.0's RTL
===============  =================================  ==============================
full_tone_13     frame not received, LOST 5          received at its bin
full_tone_12     frame not received, LOST 5          received at its bin
after_cut        frame not received                  received at its bin
after_cut_13     frame not received                  received at its bin
pause_sync       frame 0 not received                both received at their bins
pause_preamble   -32.0 kHz for a carrier at          within 2 kHz
                 -36.0 kHz
tmode_rate       none of six received                six of six, within 2.6 kHz
tmode_deviation  three of six received               three of six received (miss)
===============  =================================  ==============================

full_tone_0 came later, for the sign-off draw's mutant 98 (test plan,
Mutant survivors); it passes on release 3.0's RTL.

tmode_deviation is the open part of R23. Its frames at 80 kHz deviation on
bin edges are never detected within 2 bins of their carrier, because the
correlator's templates are those of 50 kHz deviation. It runs in the
tolerance run, which `make tolerance` plays alone and which fails, and is
kept out of the sign-off bench (test plan, Runs). We made three attempts:

- the second-order timing loop, which received every frame that was
  detected near its carrier, at any chip rate within 10%, but cannot help
  a frame that is not;
- a faster fine loop, which corrects the carrier of a frame demodulated a
  bin off and changes no detection;
- the T template at a deviation of 60 to 80 kHz in place of 50 kHz, on the
  reference model. At 70 kHz, T-mode frames at 80 kHz on bin edges (amplitude
  60 to 100) went from 292 to 370 of 400, but T-mode frames at 50 kHz off the
  chip rate (90 to 110%, any offset) fell from 299 to 267 of 300. At 60, 65,
  75 and 80 kHz the edge row read 326, 315, 346 and 299 of 400, with the
  same kind of loss at 50 kHz. We kept the 50 kHz template.

A third template would need correlator cycles that the sweep does not have
(553 of a tick's 572 cycles).

The strong run required a CRC failure of its own, which came from a context
after frame 3 that found a false sync word in noise. With the new loops that
context ends without a sync word, so strong now requires at least 0, and
the coding and full-load cases keep the check of a CRC failure alone.

Reference model
---------------

The cases of the defect at random offsets, on model/receiver.py before and
after the change (scripts outside the tree, 40 runs each, noise 3 codes
rms): a frame counts when it is queued once with bin and offset within
2 kHz of its carrier.

=========================================  =========  ==========
runs                                       release    release
                                           2.0        3.0
=========================================  =========  ==========
seven cut frames and a whole frame at a    13 of 40   38 of 40
random offset, every context busy
a cut frame and a frame 4 chips after it   10 of 40   40 of 40
within 13 bins
two frames held under PAUSE past their     34 of 40   40 of 40
sync words, random offsets
=========================================  =========  ==========

The two runs still lost of the first row have the whole frame within 2 bins
of the last cut frame and starting 4 chips after it. The cut frame's
context sees the whole frame in its own bin and timing, and ends only at
the whole frame's sync word, after its own detections have stopped.

The interface note's Reception limits were measured again with release
3.0's rules and loops (5,144 records). T-mode frames at 90 to 110% of the
chip rate went from 95 to 300 of 300 near a centre and from 100 to 299 of
300 at any offset, at 50 kHz deviation.

Layout
------

Run clean-c00e037 started `make signoff THREADS=10` from a clean clone of
commit c00e037 on 2026-12-25 at 07:31, after a first start on 29741ac was
stopped at its detailed routing for the retry fix. Its stages read:

::

  SYNTH logic_cells 37780 logic_area_um2 587701.5 buffers_and_ties 6118 buffer_area_um2 51418.3
  PLACE cells 45065 cell_area_um2 730666 wns_ns 0.064 tns_ns 0.000 hold_ns -0.575
  SCAN wns_ns 0.029 tns_ns 0.000 hold_ns -0.530
  CTS setup_slow_wns_ns 0.101 setup_slow_tns_ns 0.000 hold_slow_ns 0.159 hold_fast_ns -0.003
  ROUTE_REPAIRED setup_slow_wns_ns -0.861 setup_slow_tns_ns -126.507 hold_slow_ns 0.171 hold_fast_ns 0.051
  ROUTE drc_violations 0 antenna_nets 1 diodes 297
  ECO_BEFORE setup_slow_wns_ns 0.100 setup_slow_tns_ns 0.000 hold_slow_ns 0.018 hold_fast_ns -0.061
  ECO added 94 (sg13g2_dlygate4sd3_1 70, sg13g2_buf_1 9, sg13g2_antennanp 15)
  ECO rerouted_nets 534 drc_violations 0 antenna_nets 0
  ECO2_BEFORE setup_slow_wns_ns -0.720 setup_slow_tns_ns -63.276 hold_slow_ns 0.185 hold_fast_ns 0.047
  ECO2 resized 1 moved 3 reconnected 9 removed 0 antenna_buffers 0 split_drivers 0
  ECO3_BEFORE setup_slow_wns_ns -1.120 setup_slow_tns_ns -218.975 hold_slow_ns 0.185 hold_fast_ns 0.050
  ECO3 resized 4 moved 3 reconnected 0 removed 0 antenna_buffers 0 split_drivers 0
  FINAL setup_slow_wns_ns 0.160 setup_slow_tns_ns 0.000 hold_slow_ns 0.185 hold_fast_ns 0.050
  FINAL cell_area_um2 827717 antenna_nets 0 hold_buffers 675 hold_buffer_area_um2 11022 hold_buffer_pct 1.33

The flow ran as committed, with no change between its stages: routing took
1,423 s and the three post-route rounds 407, 372 and 197 s. As in release
2.0, the second round's buffers read worse once extracted (-1.120 ns), and
the third round, which only resizes, closed setup with 4 cells resized and
10 nets rerouted.

====================  ===========  ===========
figure                release 2.0  release 3.0
====================  ===========  ===========
logic cells, synth    36,099       37,780
setup, slow           +0.153 ns    +0.160 ns
hold, fast            +0.051 ns    +0.050 ns
power, full load      53.628 mW    54.164 mW
scan flops            5,722        5,941
stricter antenna run  32 over 200  22 over 200
                      10 over 220  4 over 220
====================  ===========  ===========

The flow had reached its final database when the claims run gained
full_tone_0 and the own proof and pending row came in (d094824), so the
sign-off step was stopped and run again in the same clone at e23f023, with
runs/signoff.csv recorded from the build (`signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record`,
committed as 0a3a866) and doc/scan_chains.txt written again from the final
database (`make scan-order-doc`), which the rebuilt check had found stale.
No flow input changed between c00e037 and e23f023.

Sign-off
--------

`make signoff THREADS=10` in the same clone at e23f023, every flow stage up to
date, from 08:55 on 2026-12-25; sign-off command 96.7 minutes (5,800 s):

::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    7 of 7 items passed, 25 s
  PASS  antenna      1 of 1 items passed, 96 s
  PASS  placement    3 of 3 items passed, 131 s
  PASS  crossings    22 of 22 items passed, 140 s
  PASS  bench        16 of 16 items passed, 161 s
  PASS  equiv        6 of 6 items passed, 188 s
  PASS  grid         11 of 11 items passed, 302 s
  PASS  parasitics   3 of 3 items passed, 361 s
  PASS  electrical   37 of 37 items passed, 369 s
  PASS  slack        78 of 78 items passed, 381 s
  PASS  corners      18 of 18 items passed, 382 s
  PASS  coverage     3 of 3 items passed, 384 s
  OPEN  routing      5 of 6 items passed, 598 s
  PASS  lvs          24 of 24 items passed, 1536 s
  PASS  constrained  33 of 33 items passed, 1877 s
  PASS  clocks       35 of 35 items passed, 1877 s
  PASS  sdc          44 of 44 items passed, 1877 s
  PASS  exceptions   3 of 3 items passed, 1877 s
  PASS  power        5 of 5 items passed, 2099 s
  PASS  macros       15 of 15 items passed, 2231 s
  PASS  ir           2 of 2 items passed, 2671 s
  PASS  rtl          7 of 7 items passed, 3290 s
  PASS  drc          3 of 3 items passed, 3704 s
  OPEN  mutants      1 of 2 items passed, 4602 s
  PASS  gatesim      22 of 22 items passed, 5800 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN makalu (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, levels, faults

Both open items are 'tool:' rows of signoff/pending: routing's top_layer
(the 32 bond-pad ports) and the all-module mutant draw, 25 of 30 with mutant
3 equivalent by our induction proof (`make check-alternate`). The control
draw read 14 of 20 with full_tone_0 catching mutant 98. Coverage read 98.6%
of lines (1,498 of 1,520) and 97.2% of branches (633 of 651), IR 0.78% (VSS)
and 0.66% (VDD), and gatesim 22 of 22 (11 runs on both netlists, four
starts each). record compared 21 of 21 figures with runs/signoff.csv. lock
read N/A in the clone, which has no locked limits beside it.

`make signoff` exited 0. Our final checks all passed: the floorplan check
(10 of 10, utilization 53.8%) and its planted keep-out wire failing, scan
shift through all 8 chains (742 and 743 cycles), the clock report (clk skew
0.341 ns slow and 0.165 ns fast, lockup latch hold +0.137 ns fast, clk and spi_sclk meeting +0.347 ns fast), BIST
through the TAP with IDCODE 0x45742001 (6 of 6 runs), the four-state reset
run (0 of 28 unknown on the RTL and the final netlist), current density
(worst 33.5% of the DC limit, TopVia1) and hold buffers (1.33%).

The stricter antenna run on this GDS (`make antenna-strict`) read 22 gates
over 200 and 4 over 220 (worst 242.1), all at x 1,891 to 1,944 um at the
queue banks, against 32 and 10 (worst 249.3) for release 2.0.

CI (`.ci/run` on a clean clone of 0a3a866 with an empty HOME) passed in
3,189 s with FLOW_THREADS_CI=2 and BENCH_THREADS_CI=3, beside the sign-off
run at 10 threads; its mutant check read 25 of 30 (open on the tool row)
and 14 of 20.
