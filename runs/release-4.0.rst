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

Layout
------

The flow ran three times from a clean clone. The start on 6568f3f (12:28)
and the one on c3742d9 (12:48) were stopped in routing when the RTL changed
again: first for the retry's start and the T-mode first byte, then for
area. c3742d9 synthesized to 40,412 logic cells and placed at 776,710 um2
(52.5% at the scan stage against release 3.0's 50.9%, which ended at
53.8%), so its end was heading for 55.4%, over the band. Run clean-942e16f
started `make finish views picture THREADS=10` at 13:07 in the same clone,
pulled to 942e16f, whose RTL and flow inputs are those of c64818f (the
commits between change only documents); every stage ran again from
synthesis. Its stages read:

::

  SYNTH logic_cells 39640 logic_area_um2 612636.1 buffers_and_ties 6509 buffer_area_um2 57411.2
  PLACE cells 47154 cell_area_um2 760110 wns_ns 0.073 tns_ns 0.000 hold_ns -0.573
  SCAN flops 6144 chains 8 lockup_latches 1 tap_ties 99
  SCAN wns_ns -0.012 tns_ns -0.043 hold_ns -0.533
  CTS setup_slow_wns_ns 0.083 setup_slow_tns_ns 0.000 hold_slow_ns 0.172 hold_fast_ns 0.040 hold_fast_tns_ns 0.000
  ROUTE overflow 0
  ROUTE_GLOBAL setup_slow_wns_ns -0.734 setup_slow_tns_ns -103.567 hold_slow_ns -0.103 hold_fast_ns -0.178 hold_fast_tns_ns -4.156
  ROUTE_REPAIRED setup_slow_wns_ns -0.777 setup_slow_tns_ns -119.656 hold_slow_ns 0.164 hold_fast_ns 0.051 hold_fast_tns_ns 0.000
  ROUTE drc_violations 0 antenna_nets 0 diodes 352
  ECO_BEFORE setup_slow_wns_ns -0.039 setup_slow_tns_ns -0.039 hold_slow_ns 0.075 hold_fast_ns -0.057 hold_fast_tns_ns -0.325
  ECO added 89 (sg13g2_antennanp 23, sg13g2_dlygate4sd3_1 55, sg13g2_buf_1 11)
  ECO rerouted_nets 682 drc_violations 0 antenna_nets 0
  ECO2_BEFORE setup_slow_wns_ns -0.087 setup_slow_tns_ns -0.087 hold_slow_ns 0.206 hold_fast_ns 0.021 hold_fast_tns_ns 0.000
  ECO2 rerouted_nets 262 drc_violations 0 antenna_nets 0
  ECO3_BEFORE setup_slow_wns_ns 0.048 setup_slow_tns_ns 0.000 hold_slow_ns 0.221 hold_fast_ns 0.051 hold_fast_tns_ns 0.000
  ECO3 resized 2 moved 1 reconnected 0 removed 0 antenna_buffers 0 split_drivers 0
  FINAL setup_slow_wns_ns 0.117 setup_slow_tns_ns 0.000 hold_slow_ns 0.221 hold_fast_ns 0.051 hold_fast_tns_ns 0.000
  FINAL cell_area_um2 862167 antenna_nets 0 hold_buffers 588 hold_buffer_area_um2 9602 hold_buffer_pct 1.11

Routing took 1,718 s and the three post-route rounds 785, 697 and 233 s;
fill 377 s. The flow ran as committed, with no change between its stages.
Our floorplan check read 55.0% on the final database (cells 864,240 um2,
macros 802,097 um2), the top of the 52 +- 3% band.

====================  ===========  ===========
figure                release 3.0  release 4.0
====================  ===========  ===========
logic cells, synth    37,780       39,640
setup, slow           +0.160 ns    +0.117 ns
hold, fast            +0.050 ns    +0.051 ns
power, full load      54.164 mW    57.828 mW
scan flops            5,941        6,144
utilization           53.8%        55.0%
stricter antenna run  22 over 200  26 over 200
                      4 over 220   6 over 220
====================  ===========  ===========

runs/signoff.csv was recorded from this build (`signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record`,
19 m 27 s) and committed with doc/scan_chains.txt and doc/layout.png from
its final database as 6b476f3.

The stricter antenna run on this GDS (`make antenna-strict`, 12 m 40 s)
read 26 gates over 200 and 6 over 220 (worst 234.1): 22 at the queue banks
(x 1,891 to 1,944 um, 4 over 220) and 4 at the upper ring bank (x 496 to
502 um, 2 over 220, 224.5 worst), against 22 and 4 for release 3.0.

Sign-off
--------

`make signoff THREADS=10` in the same clone at 6b476f3, every flow stage up
to date, from 14:51 on 2026-12-25; sign-off command 117.7 minutes:

::

  PASS  slack        78 of 78 items passed, 189 s
  PASS  electrical   37 of 37 items passed, 188 s
  OPEN  routing      5 of 6 items passed, 305 s
  PASS  lvs          24 of 24 items passed, 1102 s
  PASS  power        5 of 5 items passed, 2791 s
  PASS  ir           2 of 2 items passed, 2935 s
  FAIL  drc          3 of 5 items passed, 3023 s
          fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1581.12, 964.57) in makalu
          fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1200.00) in makalu
  OPEN  mutants      1 of 2 items passed, 4339 s
  PASS  gatesim      22 of 22 items passed, 6833 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL makalu (not signed off): 27 passed; failed: drc; open: mutants, routing; not applicable: lock, frozen, levels, faults

Every other check passed (rebuilt, design, size, structure, placement,
antenna, grid, crossings, equiv, bench 16 of 16, parasitics, corners,
coverage, exceptions, constrained, clocks, sdc, macros, rtl, goals). Coverage
read 98.6% of lines and 97.3% of branches, IR 0.82% at worst, and the
mutant draws 25 of 30 over all modules (open on the tool row for mutant 3,
the alternate start never reset, which `make check-alternate-start` proves
unobservable) and 15 of 20 in control.

The two drc items:

- M2Fil.h: Metal2 and its fill cover 24.77% of the window (800, 800) to
  (1600, 1600) um (10.68% wires, 14.08% fill of 1 um squares), against 25%.
- M2.b: the router put net _15136_'s Via1_YY and Via2_YX on x 1581.120 and
  its wire on x 1581.115, so the wire's east edge steps out twice by 5 nm,
  and the step's corner lies 0.2099 um from the corner where the net's
  horizontal wire meets its west edge. The router's own check does not read
  this rule. Rerouting the net from scratch on the repaired database (a
  trial outside the flow) gave the same via and wire positions.

Commit ee4b570 changes the fill step: Metal2 takes 2 um squares first where
they fit (the window then reads 27.44%), and flow/makalu/metal_patch.txt
adds one 10 by 245 nm Metal2 box inside the net's polygon, which leaves no
Metal2 notch or space under 0.21 um on the whole die in KLayout's check.
The kit's density deck on that fill reported only the global TopMetal2
minimum, which the top-metal fill after it supplies. Its sign-off is the
last section below.

`make signoff` stopped in our final checks: Icarus could not elaborate
rtl/scheduler.sv:421 (tag_last[i][9:0], a part select of a variable index
in always_comb) for the four-state RTL run. Commit d8c3938 adds the rewrite
to scripts/reset_xcheck.py, and `make final-checks` in the same clone then
passed: the floorplan check (10 of 10, utilization 55.0%) and its planted
keep-out wire failing, scan shift through all 8 chains (768 cycles), the
clock report (clk skew 0.252 ns slow and 0.132 ns fast, lockup latch hold
+0.140 ns fast, clk and spi_sclk meeting +0.338 ns fast), BIST through the
TAP with IDCODE 0x55742001 (6 of 6 runs), the four-state reset run (0 of 28
unknown on the RTL and the final netlist), current density (worst 36.7% of
the DC limit, TopVia1) and hold buffers (1.11%).

CI (`.ci/run` on a clean clone of 6b476f3 with an empty HOME) passed in
3,341 s with FLOW_THREADS_CI=2 and BENCH_THREADS_CI=3, beside the sign-off
run; its mutant check read 25 of 30 (open on the tool row) and 15 of 20. An
earlier CI run on 8e5070b failed on the control draw (13 of 20), which the
cases full_tmode_wrap and full_tmode_first then raised.

Sign-off of the fill fix
------------------------

Run fill-ee4b570 took a clean clone of ee4b570 and a copy of clean-942e16f's
build folder, with every tracked source dated before the build, so that
`make` ran only the GDS stages again for the new fill.py (stream 8 s, fill
314 s). `make signoff THREADS=10` ran there from 16:49, and d8c3938's check
script was pulled in before its final checks (117.6 minutes in all):

::

  PASS  slack        78 of 78 items passed, 189 s
  OPEN  routing      5 of 6 items passed, 466 s
  PASS  lvs          24 of 24 items passed, 1173 s
  PASS  power        5 of 5 items passed, 2198 s
  PASS  ir           2 of 2 items passed, 2646 s
  PASS  drc          3 of 3 items passed, 2651 s
  PASS  rtl          7 of 7 items passed, 2751 s
  OPEN  mutants      1 of 2 items passed, 4022 s
  PASS  gatesim      22 of 22 items passed, 6446 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN makalu (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, levels, faults

drc passed on this GDS with no M2Fil.h or M2.b marker, and lvs with the
patch box in place. Every other check passed as in the first sign-off, and
both open items are the 'tool:' rows of signoff/pending. `make signoff`
exited 0, and our final checks all passed: the floorplan check (10 of 10)
and its planted keep-out wire failing, scan shift through all 8 chains
(768 cycles), BIST through the TAP (6 of 6 runs), the four-state reset run
(0 of 28 unknown on the RTL and the final netlist), current density (worst
36.7%, TopVia1) and hold buffers (1.11%).

CI (`.ci/run` on a clean clone of 1582606 with an empty HOME) passed in
3,193 s with FLOW_THREADS_CI=2 and BENCH_THREADS_CI=3, beside this sign-off
run.
