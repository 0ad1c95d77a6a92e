Release 4.1
===========

Release 4.1 is a new layout from the RTL. It changes the scheduler's window
for hunting contexts, the demodulator's duplicate test and the carrier
loop for design review R25, and reads VERSION 0x06 and IDCODE 0x65742001.

Cause
-----

Release 4.0's rules still lost frames, or queued them several kHz from their
carriers, in four ways.

- A hunting tag took detections within 2 bins for 40 ticks after the last
  one. The own bins of a T-mode frame away from a bin centre can go quiet
  for longer in a long preamble, so under full load the frame's next own
  detections, some 10 ticks before its sync word ended, found the window
  closed and were lost. Its context was then not live, and the stale scan
  retried it at the frame's tone 6 ticks before the sync word ended.
- At a duplicate sync the smaller fine offset took the frame. A context
  claimed once RX_EN was set again, 40 ticks after a sync word, replayed
  only 14 chips of the frame before the sync word, so its loop had hardly
  moved, and with a size of 10 it took the frame from the context at the
  frame's bin (size 12). Its loop then ran to its limit at bin 7, 9 kHz
  from the carrier.
- The carrier loop steered on every chip. At a deviation other than 50 kHz
  a chip 1 and a chip 0 push it by the same amount in opposite directions,
  so unbalanced data biased it, by up to 3.5 kHz at 40 and 80 kHz on the
  reference model.
- T-mode frames that the correlator detects only in their tones' bins, at
  80 kHz deviation away from a bin centre or off the chip rate near the band
  edges, are lost. This release does not change that (below).

Fix
---

- A hunting tag takes its own bins' detections for 63 ticks after the last
  one, within its hunt span (``HUNT_WINDOW`` in rtl/scheduler.sv). A synced
  tag keeps the 40-tick window.
- A context that hunted under 16 chips before its sync word counts its fine
  offset size as 127 at the duplicate test (``hunt_short`` of the decoder),
  so it never takes a frame from one that hunted longer.
- The carrier loop steers only on a chip that follows a transition, by 4
  in the hunt and by 8 from the sync word on, with the sum held to the
  limit. Such chips alternate between 1 and 0 whatever the data.

The RTL is in commits 89bb0f3 (duplicate test), 580c20f (window) and
9f1e316 (carrier loop), each with the model's mirror of it.

Variants tried on the model and not kept:

- A context whose last 12 chips look like a preamble (at most two of the 11
  transitions missing), or end in the first 6 to 11 chips of the sync word,
  is not stale. This kept the frame's own context over its sync word, but
  also held contexts at wrong bins, which then decoded the frame 6 to
  30 kHz off: 77 of 96 runs of the full-load T-mode family right, against
  89 of 96 with release 4.0's rule. The same with the hunt's chip budget
  counted from the last preamble chips: 75 of 96.
- A failed hunt without an alternate retried once at the mirror bin, 12
  bins away, within 121 ticks of its claim. At 80 kHz deviation on bin
  edges 55 of 96 frames were then received, against none, but frames at
  40 kHz deviation were queued up to 5.5 kHz off, and one full-load run
  queued a frame 34 kHz off. A test of the average carrier error at the sync
  word, normalised to the chip's discriminator, turned those records into
  losses but could not tell a context 1.5 to 2.5 bins off from one at the
  frame's bin.
- The carrier loop on chips after a transition with a step of 4 past the
  sync word met the off-deviation bound (2.29 kHz) but lost the off-rate
  one (3.47 kHz at any offset). A step of 6 in the hunt as well lost a weak
  frame at a bin edge.

Reference model
---------------

``python3 model/context_runs.py`` (40 runs a family, 4 workers) on the model
of 9f1e316, and on release 4.0's model (25d034a) for the two new families:

==================  ===========  ===========
family              release 4.0  release 4.1
==================  ===========  ===========
full_tmode          40           40
full_tmode_edge     40           40
full_random         40           40
cut_pair            40           40
pause_side          40           39
pause_retry         40           40
pause_stale         40           40
full_tmode_quiet    32           40
late_claim          39           40
==================  ===========  ===========

pause_side's run 14 queues its second frame at bin 20 with the loop at its
limit, 2.3 kHz from the carrier: the context at bin 20 hunted some 50 chips
of the frame and the one at bin 21 some 20, and the first showed the
smaller size at the sync word. Over 120 runs pause_side gives 118 on release
4.1's model and 119 on release 4.0's (run 53, 2.0 kHz, fails on both).

``python3 model/reception_limits.py`` (6,310 frames, 589 s) gives the figures
of the interface note. Off the nominal deviation the worst record went from
3.49 and 3.54 kHz to 2.34 and 2.28 kHz at 40 and 80 kHz (600 frames each,
any offset); off the chip rate at any offset it stays at 2.42 kHz; at the
nominal rate and deviation the worst is 1.55 kHz from amplitude 8 up (1.43
before), and one frame at amplitude 6, below the limit, lies 2.15 kHz off.
The T-mode chip rate row near a centre reads 300 of 300 (299 before).
chain_1 of the claims cases lies 1.29 kHz from its carrier (0.69 before),
over the model test's quarter bin, a listed miss (``make quarter-bin``).

Bench
-----

full_tmode_long, late_claim and narrow_top join the claims run. Each fails
on release 4.0's RTL (51097bc): frame not received; bin 9, offset -82 for a
frame at bin 4; 44,238 Hz for a carrier at 47,660 Hz. The tolerance run
gains tmode_wide_stale and tmode_slow_top, both lost on release 4.0's RTL
and on release 4.1's. On the RTL of 9f1e316 (``signoff run
signoff/makalu.toml --only design,bench -j 5``) every run of the sign-off
bench passed before narrow_top joined the claims run, and narrow_top then
passed alone (``+test=claims +case=narrow_top``). ``make tolerance`` failed on tmode_deviation (frames 0, 2
and 3), tmode_edge, tmode_wide_stale and tmode_slow_top, while tmode_carrier
and narrow_top passed.

Layout
------

The flow (``make finish views picture THREADS=10``) ran in a clean clone
started at 9f1e316 on 2026-12-26 at 02:18, beside a CI run of 0e2fc5c, and
the clone was brought to 77c93b3 before its fill stage, whose fill then
placed no metal patch. Two earlier starts, at 1b82411 and 580c20f, were
stopped before their GDS when the RTL changed again. The flow took
2 h 15 min, 54 min of it in routing (0 violations, one antenna net that the
first repair round fixed).

====================  ===========  ===========
figure                release 4.0  release 4.1
====================  ===========  ===========
logic cells, synth    39,640       39,614
placement WNS         +0.073 ns    +0.071 ns
global route WNS      -0.777 ns    -0.788 ns
setup, slow           +0.117 ns    +0.133 ns
hold, fast            +0.051 ns    +0.049 ns
cell area             864,240 um2  864,211 um2
hold buffers          1.11% (588)  1.39% (735)
scan flops            6,144        6,154
====================  ===========  ===========

Stage lines from the logs:

::

    SYNTH logic_cells 39614 logic_area_um2 614063.0 buffers_and_ties 6604 buffer_area_um2 59867.9
    PLACE cells 47127 cell_area_um2 761656 wns_ns 0.071 tns_ns 0.000 hold_ns -0.568
    CTS setup_slow_wns_ns 0.020 setup_slow_tns_ns 0.000 hold_slow_ns 0.165 hold_fast_ns 0.024 hold_fast_tns_ns 0.000
    ROUTE_REPAIRED setup_slow_wns_ns -0.788 setup_slow_tns_ns -139.975 hold_slow_ns 0.162 hold_fast_ns 0.051 hold_fast_tns_ns 0.000
    ECO_BEFORE setup_slow_wns_ns 0.062 setup_slow_tns_ns 0.000 hold_slow_ns -0.014 hold_fast_ns -0.074 hold_fast_tns_ns -0.758
    ECO2_BEFORE setup_slow_wns_ns -0.339 setup_slow_tns_ns -2.658 hold_slow_ns 0.227 hold_fast_ns 0.021 hold_fast_tns_ns 0.000
    ECO3_BEFORE setup_slow_wns_ns -1.038 setup_slow_tns_ns -13.549 hold_slow_ns 0.227 hold_fast_ns 0.014 hold_fast_tns_ns 0.000
    FINAL setup_slow_wns_ns 0.133 setup_slow_tns_ns 0.000 hold_slow_ns 0.226 hold_fast_ns 0.049 hold_fast_tns_ns 0.000
    FINAL cell_area_um2 864211 antenna_nets 0 hold_buffers 735 hold_buffer_area_um2 12000 hold_buffer_pct 1.39

The stricter antenna run on this GDS (``make antenna-strict THREADS=2``, our
own check) lists 16 gates over a ratio of 200 and 4 over 220, worst 238.1,
against 26 and 6 (worst 234.1) on release 4.0's GDS:

::

    ANTENNA gate at 1937.530 1440.830 um ratio 238.1 over
    ANTENNA gate at 1941.765 1467.350 um ratio 228.4 over
    ANTENNA 16 gates over 200, 4 over 220

Sign-off
--------

runs/signoff.csv was recorded from this build (``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``,
26 minutes) and committed with doc/scan_chains.txt and doc/layout.png as
f1af6cd. ``make signoff THREADS=14`` then ran in the same clone at f1af6cd
from 05:02 to 07:15:

::

    FAIL  electrical   29 of 37 items passed, 204 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_correlator.u_history.u_macro/A_MEN 0.8447 ns (at most 0.5952)
    FAIL  gatesim      21 of 22 items passed, 7971 s
            fail final/test=claims: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    SIGNOFF FAIL makalu (not signed off): 26 passed; failed: gatesim, electrical; open: mutants, routing; not applicable: lock, frozen, levels, faults

Passed among others: drc 3 of 3 (with no metal patch), lvs 24 of 24, slack
78 of 78, equiv 6 of 6, rtl 7 of 7, bench 16 of 16, coverage, power, ir and
record 21 of 21. Mutants: all 25 of 30 (the tool row), control 14 of 20.

- The A_MEN pin of the history SRAM is driven by an sg13g2_nor2b_1 over a
  long wire, and the flow's third ECO round upsizes only buffers. Commit
  31a95d2 upsizes any driver there. On a copy of the build with the third
  round and the later stages run again (run eco-31a95d2, the first two
  rounds' outputs kept, since the change is in the third round's path
  alone), the round upsized that gate to sg13g2_nor2b_2 and ``signoff run
  --only electrical`` read 0.5962 ns against 0.5952 at slow, and passed at
  typical. Commit 75a7eb6 buffers a pin whose gate has no larger drive, but
  the round's own estimate put the nor2b_2 under the limit, so the round
  came out the same (same ECO3 lines, same electrical figure).
- The claims run on the final netlist gave no verdict within the command's
  20 minutes, for each of its four starts; on the synthesized netlist it
  passed in 2,011 s. Release 4.1's three new cases take the run from 285 to
  308 ms of simulated time.
- Our final checks stopped at the floorplan check: utilization 55.1% (cells
  866,334 um2), over 52 +- 3%. Scan shift, the clock report and the checks
  (BIST through the TAP, four-state reset, current density, hold buffers)
  were then run by hand in the same clone, and all passed: 8 of 8 chains
  shifted (769 and 770 cycles), BIST good, after trst_n and rst_n, and a
  planted fault found in history, context and queue1, 0 of 28 unknown on
  the RTL and the final netlist, current density 36.8% worst (TopVia1,
  VSS) and hold buffers 1.39% (735 cells).
