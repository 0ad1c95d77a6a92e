# makalu-wmrx

makalu-wmrx is a Wireless M-Bus collector receiver for the C and T modes, a
whole chip in IHP SG13G2. It takes 8-bit I and Q words from an external
sub-GHz transceiver, searches 24 frequency-offset bins for the header of
both modes, demodulates up to eight frames from a 5 ms capture ring, checks
every block CRC and queues finished frames for a host on SPI. It runs at
115 MHz with about 40,000 logic cells and six SRAM macros in a 64-pad ring,
and is tested by full scan and a march BIST behind JTAG.

![layout of the routed chip](doc/layout.png)

The picture is release 4.3's final database (`make picture`): ring banks on
the west, history south, context north, queue banks east, and the keep-out
for the process monitor in the northeast corner of the core.

**The chip is not signed off: no run has ended SIGNOFF PASS.** Release
4.3's sign-off ended SIGNOFF OPEN: 28 checks passed, and the two that did
not, routing and mutants, are open on 'tool:' rows of signoff/pending,
where our own checks stand in (below).

The current release is 4.3: release 4.1's RTL (VERSION 0x06, IDCODE
0x65742001) in a new layout with a core edge of 1,808 um and a die of
2,508 um. Every SRAM input has an antenna diode beside its pin, in rows
that reach into the macro's halo and stop 3 um from it, and every gate that
an SRAM output drives has one at its side (design review R26). Its layout
is run clean-82c45f4 (runs/release-4.3.rst): the flow from synthesis in a
work tree of 82c45f4 at 12 threads, on 2026-12-27 from 15:01 to 16:22, with
the views, the sign-off and our final checks at later commits whose flow
inputs are the same. The figures below are its own unless a run is named.
It met timing on extracted wires (setup +0.103 ns at slow, hold +0.050 ns
at fast) with no routing violation and no antenna net. Its cells and macros
fill 52.4% of the core less the keep-out, and the stricter antenna run on
its final GDS (`make antenna-strict`) lists no gate over 220 and two at
200.6, both inputs of one scan flop in the frame queue, away from the
SRAMs.

The sign-off ran as `signoff run signoff/makalu.toml -j 12 --record` at
d46521a, from 16:30 to 18:31, after `make finish views` and `make picture`
at ab32117 (the steps of `make signoff`, with `--record`, since the die and
core move the record's figures). drc passed 3 of 3 items with seal ring
and fill, lvs 23 of 23, slack 78 of 78, electrical 37 of 37, gatesim 24 of
24 (the claims run's two parts took 57 to 65 minutes each on the final
netlist), goals 5 of 5 (utilization 52.39%), and bench, coverage, equiv,
rtl, power, ir and the rest passed. record wrote runs/signoff.csv and was
not compared in that run. The commits after d46521a change our own checks,
the mutants row's reason in signoff/pending and documents, and no flow
input.

Our final checks (`make final-checks`, at e1856c2 after the sign-off) all
passed: the floorplan check 10 of 10, scan shift through all 8 chains,
BIST through the TAP (good, resets, a planted fault in each macro kind),
the four-state reset run on the RTL and the final netlist (0 of 28),
current density (52.6% worst, TopVia1 on VSS), hold buffers (1.39%) and the
keep-out check's planted wire.

Open:

- routing, top_layer (a 'tool:' row of signoff/pending): the check counts
  the 32 signal ports, bond pads on TopMetal2 by the kit's pad design, as
  nets above Metal5. Our floorplan check finds every routed signal wire on
  Metal1 to Metal5. Tried again in release 4.3's sign-off, with the same
  result.
- mutants, all (a 'tool:' row): 25 of 30 caught, against a bar of 85%. The
  draw's mutant 30 (claimed[2] stuck at 0 in the scheduler's clear of the
  alternate) cannot change any output, since a claim takes only a free
  context, which holds no alternate, and an alternate is kept only while no
  context is free. Our induction proof over the scheduler (`make
  check-alternate`, which fails on two bad copies) shows it, and the
  command's prover does not. Without it the draw reads 25 of 29 (86.2%).
  The command now proves release 4.2's mutant 3 (the alternate start never
  reset) equivalent. The control bar is met at its edge: 14 of 20 (70%;
  21 drawn, mutant 90 proved equivalent).
- Frames that the correlator detects only in their tones' bins are lost
  (design review R25, open since R23 for the deviation). T-mode frames at
  80 kHz deviation away from a bin centre: on the reference model 285 of
  400 received at bin edges, and 524 of 600 at 90 to 110% of the chip rate
  with 40 to 80 kHz deviation at any offset. Frames off the chip rate near
  the band edges can be detected only in the lower tone's bins. The bench's
  tolerance run holds the cases and fails (`make tolerance`:
  tmode_deviation 3 of 6 frames, tmode_edge, tmode_wide_stale and
  tmode_slow_top 0 of 1 each), so it stays out of the sign-off bench. Three
  attempts are in release 3.0's run record, and release 4.1's run record
  gives two more tried on the model and not kept: a retry at the mirror bin
  12 bins away (55 of 96 edge frames at 80 kHz received, but records up to
  34 kHz off elsewhere) and a test of the carrier error at the sync word.
  A third template has no correlator cycles (553 of 572 used).
- Carrier accuracy with the chip rate and the deviation both off: bin and
  offset lie up to 5.87 kHz from the carrier (T mode, 90 to 110% and 40 to
  80 kHz, any offset, 53 of 524 records over 2 kHz), against 2.6 kHz. Off
  the nominal deviation alone the worst is now 2.34 kHz and off the chip
  rate alone 2.42 kHz, both within 2.6 kHz (reference model, interface
  note, Frame queue).
- The model's own-bin check holds chain_1's record to a quarter bin, and
  the record lies 1.29 kHz from its carrier since the carrier loop steers
  on chips after a transition alone (0.69 kHz before). `make check-model`
  holds it to the specified 2 kHz, and `make quarter-bin`, outside CI,
  fails as the listed miss.
- The stricter antenna run of the kit's deck (`make antenna-strict`, our
  own check, 35 minutes on 2 threads) stands on release 4.3's final GDS,
  with two gates between 200 and the 220 that may stand: 200.6 at two
  inputs of the scan flop u_core.u_frame_queue.g_request[7].entry_data[41],
  on a net that no SRAM drives or reads. The kit's deck and the sign-off
  antenna check pass the layout.

## Targets and results

Rows marked 4.3 come from release 4.3's run clean-82c45f4, its sign-off and
our final checks on it (section Release 4.3). Rows marked 4.2 come from
release 4.2's run eco3-609c0b1 and its checks (section Release 4.2). Rows
marked 4.1 come from release 4.1's run clean-9f1e316 and its sign-off
(section Release 4.1), the reference model of 9f1e316 or the bench on the
RTL of 9f1e316; releases 4.2 and 4.3 have the same RTL. The others are
release 4.0's (runs clean-942e16f and fill-ee4b570).

| target | limit | measured | state |
|---|---|---|---|
| setup, slow corner, every mode | 0 ns slack at 8.695 ns | 4.3: +0.103 ns (sign-off slack 78 of 78; flow's final report the same) | met |
| hold, every mode and corner | 0 ns slack | 4.3: +0.050 ns (fast; sign-off slack 78 of 78) | met |
| clk insertion delay, func | | 4.3: 1.945 to 2.216 ns slow, 0.825 to 0.951 ns fast | recorded |
| clk skew among registers and macros | | 4.3: 0.271 ns slow, 0.126 ns fast | recorded |
| clk skew at the port registers, shift | | 4.3: 0.209 ns slow, 0.078 ns fast (23 registers) | recorded |
| spi_sclk and tck insertion and skew | | 4.3: spi_sclk 0.805 to 0.811 ns, tck 0.894 to 0.953 ns (slow) | recorded |
| hold at the lockup latch and where clk and spi_sclk meet, shift, fast | 0 ns | 4.3: +0.160 ns and +0.322 ns | met |
| longest correlator sweep | 575 cycles | 553 cycles | met |
| frames lost in the workload | 0 | 0 of 8 | met |
| frames of the claims cases at their own bin, queued once | all | 4.1: every frame of the claims run, 30 cases with frames | met |
| T-mode chip rate 90 to 110% at 50 kHz deviation (reference model) | every frame | 4.1: 720 of 720 at 2 to 10% fast or slow (amplitude 40), 300 of 300 at any offset and 300 of 300 near a centre with rate and amplitude drawn at random; on the RTL, tmode_slow_top (92.3%, +47.54 kHz) is lost | missed (band edge) |
| T-mode deviation 40 to 80 kHz at any offset (reference model) | every frame | 4.1: 524 of 600 at 90 to 110% of the chip rate, 285 of 400 at 80 kHz on bin edges; tolerance run 3 of 6, and 0 of 1 in each of tmode_edge and tmode_wide_stale | missed |
| bin and offset off the nominal chip rate or deviation (reference model) | within 2.6 kHz | 4.1: 2.34 kHz worst off the deviation at any offset (68 of 1,145 over 2 kHz), 2.42 kHz off the chip rate; 5.87 kHz with both off | met one at a time; missed with both |
| bin and offset at the nominal rate and deviation (reference model) | within 2 kHz | 4.1: 1.55 kHz worst from amplitude 8 up (1,515 records); 2.15 kHz for one frame at amplitude 6, below the limit | met |
| BIST, one March C- pass over six macros | 50,000 cycles | 5,125 cycles | met |
| logic cells | 62,000 (sign-off ceiling) | 4.1: 39,614 at synthesis (46,186 with buffers and ties, the sign-off count) | met |
| utilization, cells and macros over core less keep-out | 52 +- 3% | 4.3: 52.4% on the final database (sign-off goal 52.39%), 49.1% at the scan stage; 4.2: 55.4% | met |
| die | square, set by the core | 4.3: 2,508 um square; core 1,807.68 x 1,806.84 um | met |
| scan chains within 5% of the mean | 5% | 4.3: 8 chains of 769 and 770 flops (6,154) | met |
| lockup latch where a chain changes clock tree | every change | 1 latch, 1 change | met |
| scan shift through every chain, final netlist | all chains | 4.3: 8 of 8 | met |
| BIST through the TAP, final netlist | pass, and fail on a planted fault | 4.3: pass in 5,125 cycles; a planted fault in each macro kind found at its macro and address; IDCODE 0x65742001 | met |
| no control output unknown after reset (four-state) | 0 | 4.3: 0 of 28 on the RTL and the final netlist | met |
| hold buffers | under 8% of cell area | 4.3: 1.39% (735 cells, flow's final report) | met |
| gate-level runs of the bench, synthesized and final netlists | pass | 4.3: 24 of 24 items, every run from three random starts and from all ones; 4.1: 21 of 22, the final netlist's whole claims run gave no verdict | met |
| power of the workload, full-load phase, all eight contexts busy (typical) | | 4.3: 57.50 mW | recorded |
| static IR drop at full load | 1.6% (the specification's 2% at 1.25 x full load) | 4.3: 0.72% on VSS, 0.63% on VDD | met |
| supply current density at 1.25 x full load | under 70% of DC limit | 4.3: 52.6% worst (TopVia1, VSS) | met |
| slew, load and fanout | every pin | 4.3: 37 of 37 items | met |
| antennas | none | 4.3: 0 nets (sign-off antenna 1 of 1) | met |
| LVS | clean | 4.3: 23 of 23 items | met |
| DRC with seal ring and fill | clean | 4.3: 3 of 3 items; 4.2: NW.b1 at 207 places beside the ring banks' pin rows | met |
| final netlist against the RTL | equal | 4.3: equiv 6 of 6, rtl 7 of 7 | met |
| antennas, stricter run of the kit's deck (`make antenna-strict`) | ratio 220 may stand | 4.3: 200.6 worst, 0 gates over 220 (2 over 200, one scan flop's inputs); 4.1: 238.1, 4 over 220 | met |
| mutants | 85% of all, 70% in control | 4.3: 25 of 30 (83.3%; 86.2% of the 29 that can differ), 14 of 20 (70%) in control | all: open on a tool row; control: met |
| coverage | 90% of lines and branches | 4.3: 98.6% of lines, 97.3% of branches | met |
| CI (`.ci/run`, empty HOME) | 20 minutes aimed, 180 limit | 4.3: 2,633 s (44 minutes) on a clean clone of 704c7ad, beside no other run; the later commits change documents only; 4.2: 5,438 s | passed, over the aim |

## What is closed and what is open

Closed:

- Specification: doc/plan.rst with the unit notes, doc/interface.rst
  (with the reception limits measured on the reference model by
  model/reception_limits.py, the arrival and carrier accuracy of a record,
  the snapshots and what each port does while the march owns the memories),
  the review table doc/design_review.rst (R1 to R26, each with the test or
  run that shows its fix, R25 open for frames detected only in their tones'
  bins and the carrier accuracy with rate and deviation both off), the overlap note
  doc/overlap.rst and the constraints note doc/constraints.rst.
- The reference model (model/receiver.py, `make check-model`, which checks
  every record of the workload and the claims cases at its own carrier),
  with model/context_runs.py (the context cases at random) and
  model/reception_limits.py (the interface note's limits).
- The whole RTL at full size, LANES = 6 (runs/lanes.rst), with the changes
  listed in doc/plan.rst, RTL freeze, the last of them R25.
- The testbench: every run of the sign-off bench passing on the RTL and on
  the synthesized and final netlists (`make bench`, sign-off bench and
  gatesim), with the claims run for R22 to R25 in two parts, the
  frame-queue unit bench, and the interrupted run.
- The flow from synthesis to a GDS with seal ring and fill: scan stitching
  with one lockup latch, clock trees with the gated branches balanced
  (runs/cts-skew.rst), routing, three rounds of post-route repair on
  extracted wires, the last one resizing only (flow/makalu/eco.tcl,
  runs/eco-rounds.rst), an antenna diode beside every SRAM input and at
  every gate that an SRAM output drives (R26), and our own checks (doc/checks.rst), whose floorplan
  check holds the requirements' own utilization and keep-out targets.
- Test hand-off: doc/test.rst (pin map of the 64 pads in every mode, scan
  protocol, chain table, BIST procedure with its codes, counts and good-die
  values, IDCODE 0x65742001) and doc/scan_chains.txt, the order of every
  flop, which sign-off compares with the one rebuilt from the final database.
- Integration: doc/integration.rst and `make views`.

Open: the tool rows, frames detected only in their tones' bins (the T-mode
tolerance), the carrier accuracy with rate and deviation both off, chain_1's
quarter bin (above), and the Murphi claim model (below).

Weaknesses found and not fixed, outside the pending list:

- The Murphi claim model follows release 3.0's rules (doc/models.rst), not
  release 4.0's and 4.1's stale, retry, window and ended rules, and no run of it without a
  planted fault finishes within its 300 s limit, so `make model` does not
  pass. Its property that one frame holds two contexts only once one has
  lapsed fails on a sequence that the merge rule allows, which the
  demodulator's duplicate rule settles.
- At a duplicate sync the smaller fine offset takes the frame, and a
  context whose loop has not settled can show the smaller one. A context
  that hunted under 16 chips counts as the largest (late_claim), but one
  that hunted longer can still take a frame from the context nearer the
  carrier: on the reference model the pause_side family gives 118 of 120
  runs (two records 2.2 and 2.3 kHz off), against 119 of 120 on release
  4.0's model (demodulator note, Duplicate contexts).
- A sync word found in noise is recognised only by a T-mode first byte that
  is no 3-of-6 code; one that decodes as C mode, or whose first byte is a
  valid code, still fails its frame later and counts in CRC_ERRORS.
- The sync word in a frame's data (about 1 in 4,096 chip positions) ends
  that frame's absorption early, so its later detections claim contexts
  that end in NO_SYNC.
- Control mutants 103 (sample word loaded a cycle late, which no output
  shows, by reasoning), 105 (a fine offset written when a sync and a
  release meet in one cycle; 106 in release 4.0's draw) and 110 (the clear
  of the march's wait count skipped, 109 before) survive, besides the older
  kinds 95, 100 and 102 (test plan, Mutant survivors).
- The bench's runs take 448 s together on the RTL against the 40 s that
  sign-off asks for to keep gatesim and mutants short. On the final netlist
  each part of the claims run takes about an hour, so gatesim needs
  patience 10, and CI (`.ci/run`) took 44 minutes on release 4.3's
  files, over its 20-minute aim.
- A merge window of 34 ticks in place of 40 passes every run, and a
  detection in the cycle in which a tick ends is checked only by the claim
  model (doc/testplan.rst, Not covered).

## Release 4.3

Release 4.3 is a new layout of release 4.1's RTL (VERSION 0x06, IDCODE
0x65742001). The pin-edge rows of release 4.2 stood 2 um from the macros,
which broke the kit's NW.b1 beside the ring banks (1.635 um of PWell
against 1.8 um), and they now stop 3 um away (2.595 um). The core edge is
1,808 um in place of 1,760 um, so that the final database's cells and
macros fill 52.4% of the core less the keep-out (55.4% in release 4.2) and
the scan stage's 49.1%, both inside the floorplan check's 52 +- 3% band.
The die grows from 2,460 to 2,508 um, and the pads from 111 to 114 um
apart, in the same order and on the same sides (doc/integration.rst).
The sign-off bench plays the claims run in two parts, since the whole run
took 2.3 hours of one core on release 4.2's final netlist, and patience is 10
(signoff/makalu.toml, runs/release-4.3.rst).

- Flow inputs of 82c45f4 (RTL of 9f1e316). Run clean-82c45f4: the flow
  from synthesis in a work tree at 12 threads, 81 minutes. The tree was
  moved to ab32117, then d46521a and e1856c2, whose flow inputs are the
  same, for the views, the sign-off and the final checks.
- Stage figures: placement 47,136 cells, global route -0.928 ns after
  repair, routing 0 violations with 2,234 diodes, +0.056 ns setup and
  -0.065 ns hold before the first round, -0.365 ns setup before the second
  and +0.055 ns before the third, and +0.103 ns (setup, slow) and
  +0.050 ns (hold, fast) after it. Cell area 863,923 um2, hold buffers 735
  (1.39%).
- The stricter antenna run (`make antenna-strict`, 35 minutes on 2
  threads) on the final GDS: 0 gates over 220, and 2 at 200.6, both inputs
  of the scan flop u_core.u_frame_queue.g_request[7].entry_data[41], on a
  net that no SRAM drives or reads.
- Sign-off: `signoff run signoff/makalu.toml -j 12 --record` at d46521a,
  SIGNOFF OPEN with 28 passed (above). A first start at ab32117 failed
  rebuilt at once, since doc/scan_chains.txt still held release 4.1's
  order; d46521a commits this layout's. The release bars (`signoff run
  --release`) were not run, since they fail while tool rows are open.
- Our final checks at e1856c2, after the keep-out check's planted wire was
  made to follow the keep-out (at fixed coordinates it fell 8 um outside
  the new box): all passed, with the figures of the table above.

## Release 4.2

Release 4.2 is a new layout of release 4.1's RTL (VERSION 0x06, IDCODE
0x65742001). It fixes design review R26: nets into the SRAMs broke the
antenna rule in the GDS, where a diode counts only from the metal that
joins it to the gate and the SRAM's own wire takes up to 41% of an input's
ratio, since every diode stood at least 40 um from its pin. Rows now reach
into each macro's halo on its pin edge and stop 2 um from the macro (780
rows, made again for the routing stage inside an exclusive region), and
every SRAM input has an sg13g2_antennanp beside its pin (1,754); every gate
that an SRAM output drives has one at its side (320 at routing). The
post-route rounds put a pin diode back on its pin's net where a new buffer
took the pin (doc/plan.rst, Floorplan; runs/release-4.2.rst). Pins, pads,
die and BIST procedure are release 1.0's.

- Flow inputs of 609c0b1 (RTL of 9f1e316). Runs (runs/release-4.2.rst,
  runs/runs.csv): clean-83dabea, the flow from synthesis in a work tree
  holding ba0c297's flow inputs on 2026-12-27 from 07:20, with its third
  post-route round and the later stages run again at 83dabea after the
  round's slew fallback crashed in insert_buffer (commit 83dabea names the
  buffer); and eco3-609c0b1, that build's third round and later stages run
  again at 609c0b1 on a copy, which buffers two SRAM read-data pins that
  clean-83dabea's sign-off read over their load limit. eco3-609c0b1 is the
  release's layout, and doc/layout.png and the figures below are its own
  unless a run is named.
- Flow figures: placement WNS +0.071 ns and clock trees +0.020 ns (both
  release 4.1's), global route -0.818 ns after repair, routing 0 violations
  with 2,226 diodes (2,074 of them pin and load diodes), first round hold
  fixed (+0.079 ns setup before it), second round -0.665 ns and third round
  -0.941 ns after extraction, and +0.122 ns (setup, slow) and +0.050 ns
  (hold, fast) after it. 2,256 diodes in the final database; a script run
  by hand found a diode within 12.78 um of each of the 1,754 SRAM inputs,
  and one within 20 um of 319 of the 320 gates on SRAM output nets; the
  last, a buffer beside ring0's pin rows, has its diode 23.28 um away,
  where legalization moved it beside the round's new buffer.
- Our final checks, run by hand on eco3-609c0b1: floorplan check 9 of 10
  (utilization 55.4% fails), scan shift through all 8 chains, the clock
  report, BIST through the TAP (good, resets, a planted fault in each macro
  kind), the four-state reset run on the RTL and the final netlist (0 of
  28), hold buffers (1.34%), the keep-out check's planted wire, and
  current density (36.5% worst, TopVia1 on VSS, from the IR results of
  clean-83dabea's sign-off).
- Sign-off: neither run reached its verdict
  (runs/release-4.2.rst): clean-83dabea's whole run had failed electrical
  (two SRAM read-data pins at 68.51 and 67.63 fF against 64) and drc (NW.b1
  at 207 places beside the ring banks' pin rows, which stood 2 um from the
  macro), with 24 checks passed; eco3-609c0b1's run of the layout and
  timing checks had passed electrical 37 of 37, slack 78 of 78 and lvs 24
  of 24. Release 4.3 moves the rows to 3 um.

## Release 4.1

Release 4.1 is a new layout of the RTL. It fixes design review R25: a
T-mode frame under full load whose own bins went quiet in a long preamble
was lost when its context was retried at a tone, a context claimed after a
frame's sync word took the frame 9 kHz from its carrier, and off the
nominal deviation bin and offset lay up to 3.5 kHz from the carrier. A
hunting tag now keeps its own bins' detections for 63 ticks, a context that
hunted under 16 chips counts as the largest fine offset at a duplicate sync,
and the carrier loop steers only on chips after a transition, by 4 in the
hunt and 8 past the sync word (scheduler note, Merge rule; demodulator
note, Duplicate contexts and the loop steps). It reads VERSION 0x06 and
IDCODE 0x65742001. Pins, pads, die and BIST procedure are release 1.0's.

- RTL of 89bb0f3, 580c20f and 9f1e316, and
  the fill of 77c93b3, which moves release 4.0's metal patch out of the
  flow to eco/release_4p0_metal_patch.txt (it runs only at ee4b570, with
  release 4.0's GDS). Run: clean-9f1e316 (runs/release-4.1.rst,
  runs/runs.csv). The flow started in a clean clone at 9f1e316 on
  2026-12-26 at 02:18, every stage from synthesis, after two earlier starts
  (at 1b82411 and 580c20f) were stopped before their GDS when the RTL
  changed again; the clone was brought to 77c93b3 before its fill stage.
  The flow took 2 h 15 min beside CI. runs/signoff.csv (`signoff run --only
  bench,size,placement,routing,power,slack,constrained,exceptions
  --record`, 26 minutes), doc/scan_chains.txt and doc/layout.png come from
  its build, committed as f1af6cd. The sign-off step ran in the same clone
  at f1af6cd from 05:02 to 07:15: SIGNOFF FAIL, 26 passed, failed gatesim
  (final netlist's claims run, no verdict in 20 minutes) and electrical (one
  SRAM pin's slew), open routing and mutants (tool rows); drc 3 of 3, lvs 24
  of 24, slack 78 of 78, record 21 of 21. Our final checks failed the
  floorplan check's utilization (55.1%) and stopped there. Run by hand in
  the same clone after it, the other final checks passed: scan shift
  through all 8 chains, the clock report, BIST through the TAP (good,
  resets and a planted fault in each macro kind), the four-state reset run
  on the RTL and the final netlist (0 of 28), current density (36.8% worst)
  and hold buffers (1.39%).
- Stage figures: placement WNS +0.071 ns, clock trees +0.020 ns, global
  route -0.788 ns after repair, extracted routing +0.062 ns, first round
  hold fixed (136 cells, 1,182 nets rerouted), second round -0.339 ns after
  extraction (19 cells, 314 nets), third round -1.038 ns after extraction
  and +0.133 ns (setup, slow corner) and +0.049 ns (hold, fast) after it,
  four cells resized and 18 nets rerouted. Synthesis: 39,614 logic cells
  against 39,640 for release 4.0; 6,154 scan flops in 8 chains.
- full_tmode_long, late_claim and narrow_top fail on release 4.0's RTL and
  pass on release 4.1's (test plan, Runs). On the reference model the new
  families full_tmode_quiet and late_claim went from 32 and 39 of 40 to 40
  of 40, and the others keep 40 of 40 except pause_side, 39 of 40
  (`python3 model/context_runs.py`, runs/release-4.1.rst).
- Release bars (`signoff run --release`) were not run on release 4.1; with
  tool rows open they would fail on it.

## Release 4.0

Release 4.0 was a new layout of the RTL. It fixes design review R24: frames
were lost, or queued 6 kHz and more from their carriers, under full load
through a long T-mode preamble, after a frame cut short whose successor's
tone fell on its bin, and after PAUSE. A hunting context is now released or
retried once its replay has passed the word 63 ticks after its last
detection, a retry hunts from the alternate detection's replay start with a
window and hunt span from the retry, the context with the smaller fine
offset takes a frame at a duplicate sync, a synced frame ends when its
weak-chip rate passes a quarter and still takes its own late detections
within 2 bins, and a T-mode first byte that is no 3-of-6 code resumes the
hunt (scheduler note, Merge rule; demodulator note, Duplicate contexts,
Stale contexts and Ended frames). It reads VERSION 0x05 and IDCODE
0x55742001. Pins, pads, die and BIST procedure are release 1.0's.

- Release commit: ee4b570, with the RTL and flow inputs of c64818f and the
  fill of ee4b570 (d8c3938 changes only our reset check's script, and the
  later commits only the notes, the run records and this file). Runs:
  clean-942e16f and fill-ee4b570 (runs/release-4.0.rst, runs/runs.csv). The
  flow started in a clean clone at 942e16f on 2026-12-25 at 13:07, every
  stage from synthesis, after two earlier starts in it on 6568f3f and
  c3742d9 were stopped at routing when the RTL changed again (the first for the retry's start and the T-mode first
  byte, the second for area). runs/signoff.csv was recorded from its build
  (`signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions --record`)
  and doc/scan_chains.txt written again from its final database, both
  committed as 6b476f3 with the bench cases that kill two control mutants
  and the own proof for the all-module draw's mutant 3. The sign-off step
  ran in the same clone at 6b476f3, from 14:51, for 117.7 minutes:
  **SIGNOFF FAIL, 27 checks passed; failed drc (M2Fil.h and M2.b), open
  only routing and mutants** (tool rows). Our final checks passed the
  floorplan check (10 of 10, utilization 55.0%), scan shift through all 8
  chains (768 cycles each), the clock report and BIST through the TAP (6 of
  6 runs); the four-state RTL run did not compile under Icarus, and with
  the rewrite of d8c3938 it read 0 of 28 unknown, as did the final
  netlist. `make final-checks` at d8c3938 in the same clone then passed
  every check: those above, current density (worst 36.7% of the DC limit,
  TopVia1) and hold buffers (1.11%), with the planted keep-out wire failing
  as it must.
- DRC fix (ee4b570): the fill step puts 2 um Metal2 squares first where
  they fit, which takes the failing window to 27.44%, and adds one 10 by
  245 nm Metal2 box inside net _15136_'s own polygon
  (flow/makalu/metal_patch.txt), which removes the notch; rerouting that
  net on the repaired database gave the same via and wire positions. Only
  the GDS stages change. Run fill-ee4b570 took a clean clone of ee4b570,
  copied clean-942e16f's build folder into it with the sources dated before
  it, so that `make` ran only the stream, seal-ring and fill stages again
  (fill 314 s), and ran `make signoff THREADS=10` there from 16:49, with
  d8c3938's check script pulled in before the final checks: **SIGNOFF OPEN, 28 checks passed, open only routing and mutants** (tool rows), drc 3 of 3, lvs 24 of 24, gatesim 22 of 22, sign-off command and final checks 117.6 minutes in all, `make signoff` exit 0, and every final check passed as above.
- Stage figures: placement WNS +0.073 ns, clock trees +0.083 ns, global
  route -0.777 ns after repair, extracted routing -0.039 ns, first round
  hold fixed and 682 nets rerouted, second round -0.087 ns after extraction,
  third round +0.117 ns (setup, slow corner) and +0.051 ns (hold, fast),
  two cells resized and 8 nets rerouted. Synthesis: 39,640 logic cells
  against 37,780 for release 3.0.
- Eight of the claims run's ten new cases fail on the RTL before the fix
  that each checks, and the other two, full_tmode_wrap and full_tmode_first,
  catch control mutants 91 and 98 of the alternate's start and level; all
  pass on release 4.0's RTL (test plan, Runs). On the reference
  model the defect's cases at random went from 35, 32, 37, 28, 21, 39 and
  40 of 40 to 40 of 40 in each family (`python3 model/context_runs.py`,
  runs/release-4.0.rst).
- Release bars (`signoff run --release`) were not run on release 4.0; with
  tool rows open they would fail on it.
- The ECO, base and 1.2 flows stay in the tree outside the build and CI,
  and run at commit d7bffe1 (section Earlier releases).

## Release 3.0

Release 3.0 was a new layout of the RTL. It fixes design review R23: frames
were lost or queued with a wrong bin where no context was free, where a
synced context outlived a frame cut short, and after PAUSE, and T-mode
meters off the nominal chip rate were not heard. A lost detection is kept as
a hunting tag's alternate bin for a second hunt, a hunting context takes
detections only up to the last word of its hunt, only a match within 2 bins
moves a window, a synced context whose signal has faded or that sees the
sync word again in its data absorbs nothing, scores stay under PAUSE, and
the stronger tag takes a frame where neither context is live (scheduler
note, Merge rule; demodulator note, Stale contexts and Ended frames). The
timing loop is second order and the fine offset steps by 4 (demodulator
note, Arithmetic). It reads VERSION 0x04 and IDCODE 0x45742001. Pins, pads,
die and BIST procedure are release 1.0's.

- Release commit: e23f023 (later commits change only the notes, the run
  records and this file). Run: clean-c00e037 (runs/release-3.0.rst,
  runs/runs.csv). `make signoff THREADS=10` started from a clean clone of
  c00e037 on 2026-12-25 at 07:31; a first start on 29741ac was stopped at
  its detailed routing when the claim model found the retry hazard that
  c00e037 fixes. The flow reached its final database unchanged. The claims
  run then gained full_tone_0, and the own proof and the mutant row came in,
  so the sign-off step was stopped and run again in the same clone at
  e23f023 with every flow stage up to date, from 08:55, after
  runs/signoff.csv had been recorded from the build (`signoff run
  --only bench,size,placement,routing,power,slack,constrained,exceptions
  --record`, commit 0a3a866) and doc/scan_chains.txt written again from the
  final database. No flow input changed between c00e037 and e23f023.
  **SIGNOFF OPEN, 28 checks passed, open only routing and mutants**, sign-off
  step 96.7 minutes, `make signoff` exit 0, and every final check passed:
  the floorplan check (10 of 10) and its planted keep-out wire failing, scan
  shift through all 8 chains, the clock report, BIST through the TAP (6 of
  6 runs), the four-state reset run, current density and hold buffers.
- Stage figures: placement WNS +0.064 ns, clock trees +0.101 ns, global
  route -0.861 ns after repair, extracted routing +0.100 ns, first round
  hold fixed and 534 nets rerouted, second round -1.120 ns after
  extraction, third round +0.160 ns (setup, slow corner) and +0.050 ns
  (hold, fast), four cells resized and 10 nets rerouted. Synthesis: 37,780
  logic cells against 36,099 for release 2.0.
- The eight cases of R23 fail on release 2.0's RTL and all but
  tmode_deviation pass on release 3.0's (test plan, Runs). On the reference
  model the defect's cases at random offsets went from 13, 10 and 34 of 40
  to 38, 40 and 40 of 40 (runs/release-3.0.rst).
- Release bars (`signoff run --release`) were not run on release 3.0; with
  two rows open they would fail on it.
- The ECO, base and 1.2 flows stay in the tree outside the build and CI,
  and run at commit d7bffe1 (section Earlier releases).

## Release 2.0

Release 2.0 was a new layout of the RTL. It carries release 1.1's change
(LOSS without CRC_ERRORS), reads VERSION 0x03 and IDCODE 0x35742001, and
fixes design review R22: a frame reached a context that another detection
had claimed (a committed frame's last detections, a tone, a side bin or
noise) and was lost or queued with a bin up to 12 bins from its own. Before
its sync word a context now takes only detections within 2 bins of its tag,
the nearest match wins, the bin follows a score that falls a level a tick
and is fixed from the sync on, a stale hunting context is released, and a
live context takes a frame from a stale or weaker one at its sync
(scheduler note, Merge rule; demodulator note, Duplicate and Stale
contexts). Pins, pads, die and BIST procedure are release 1.0's.

- Release commit: 4d9c838 (the commits after it change only this file and the run records). Run: clean-66101e5
  (runs/release-2.0.rst, runs/runs.csv). `make signoff THREADS=10` started
  from a clean clone of 66101e5 on 2026-12-25 at 00:50. Its second
  post-route round ended at -0.595 ns once extracted, so we stopped it and
  added a third round that only resizes. The changes to
  flow/makalu/eco.tcl keep the commands of the first two rounds, and their
  databases were kept, so `make finish views` carried on in the same clone
  from the third round: at 540a1c2, where a first sign-off read two SRAM
  BIST data pins 7% over their slew limit (electrical 33 of 37), and at
  18ffc6b, whose third round also upsizes the buffers that drive such pins.
  The bench gained the checks of two mutants on the way (7882adf), which no
  flow stage reads. `make signoff THREADS=11` then ran in the same clone at
  18ffc6b with every flow stage up to date, from 03:39, with
  runs/signoff.csv recorded from the same build beside it
  (`signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions --record`)
  and committed as 4d9c838 before the command's record check:
  **SIGNOFF OPEN, 29 checks passed, open only routing**, sign-off step
63.6 minutes, `make signoff` exit 0, and every final check passed: the
floorplan check (10 of 10) and its planted keep-out wire failing, scan
shift through all 8 chains, the clock report, BIST through the TAP (6 of 6
runs), the four-state reset run, current density and hold buffers.
- Stage figures: placement WNS +0.074 ns, clock trees +0.081 ns, global
  route -0.871 ns after repair, extracted routing +0.092 ns, first round
  hold fixed and 961 nets rerouted, second round -0.595 ns after extraction,
  third round +0.153 ns (setup, slow corner) and +0.051 ns (hold, fast),
  seven cells resized and 19 nets rerouted.
  Synthesis: 36,003 logic cells against 35,219 for release 1.0's RTL.
- The claims run fails on release 1.0's RTL in all nine of its cases and
  passes on release 2.0's; the reference model receives every frame at a
  bin edge (720 of 720, against 693 of 720 before) (runs/release-2.0.rst).
- Release bars (`signoff run --release`) were not run on release 2.0; with the routing tool row open they would fail on it, as for releases 1.0 and 1.1.

## Earlier releases

Releases 1.0, 1.1 and 1.2 were made from release 1.0's RTL. Their flow,
ECO scripts, patches and sign-off configurations stay in the tree (eco/,
flow/eco.mk, flow/base.mk, flow/release_1p2.mk, flow/makalu/eco_1p1.tcl,
flow/makalu/base.tcl, flow/makalu/eco_1p2.tcl, signoff/makalu_1p1.toml,
signoff/makalu_base.toml, signoff/makalu_1p2.toml) but are outside the
build and CI. They run at commit d7bffe1 (`git checkout d7bffe1`, then the
make targets named below), where `make finish views` builds release 1.0.

### Release 1.0

Release 1.0 was commit 367b308, with the design, flow, constraints and
sign-off configuration of commit 7a0c6f0. Its closing run came after it and
has no release of its own: `make signoff THREADS=8` from a clean clone of
d6f7939, moved to b4201a8 during its fill stage (runs/closing.rst), ended
SIGNOFF OPEN with 30 checks passed and only the routing tool row open, with
setup +0.016 ns at slow and hold +0.051 ns at fast. Its stricter antenna run
read 243.4 worst, two SRAM input pins over 220. The hand-off views and
documents listed here are made the same way from it.

- Run: clean-7a0c6f0, `make signoff THREADS=8` from a clean clone, on
  2026-12-23 (runs/closing.rst): SIGNOFF OPEN, 29 checks passed, open
  routing (tool row) and mutants (control bar).
- Release bars: `signoff run signoff/makalu.toml --release` on the build of
  clean-b3e0552, whose flow results are the same to the last tool line:
  SIGNOFF FAIL, 29 checks passed, failing only mutants and routing, the two
  open rows (runs/release-1.0.rst). The chip is therefore not signed off.
- runs/signoff.csv: the figures of clean-7a0c6f0's build, written by
  `signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions --record`.
- Hand-off views, from `make views` into build/makalu/views/ (none is
  committed): makalu.gds (seal ring and fill), makalu.lef, makalu_slow.lib,
  makalu_typ.lib, makalu_fast.lib, makalu.v and makalu_pg.v, makalu_slow.spef,
  makalu_typ.spef, makalu_fast.spef, makalu_func.sdc, makalu_shift.sdc,
  makalu_capture.sdc, makalu_bist.sdc and makalu_pads.csv
  (doc/integration.rst, Hand-off views).
- Documents: doc/test.rst (production test: pin map, scan, chains, BIST),
  doc/scan_chains.txt (chain order, generated by scripts/chain_order.py),
  doc/integration.rst (pinout, supplies and power, board loads, clocks and
  resets, SPI and JTAG timing, process-monitor keep-out, what is not signed
  off) and doc/interface.rst (registers, SPI, frame records).
- Open rows of signoff/pending: makalu:routing:top_layer ('tool:', the
  check counts the 32 bond-pad ports on TopMetal2 as nets above Metal5) and
  makalu:mutants:control (13 of 20, each survivor's reason in
  doc/testplan.rst).

### Release 1.1

Release 1.1 takes CRC_ERRORS out of LOSS, so that irq no longer rises on
false detections, and reads VERSION 0x02 and IDCODE 0x25742001 (design
review R20; interface note, Registers). It is made as an ECO on release
1.0's final database: the RTL and bench changes are patches in eco/ that
make applies to a copy, the copy is resynthesized, and
flow/makalu/eco_1p1.tcl brings the changed registers' cones into the
routed database and puts a diode on each SRAM input that the stricter
antenna run of release 1.0 flags (runs/eco-1.1.rst, with a picture of the
ECO's cells). Release 1.0's RTL, constraints and flow are unchanged, and
its databases are rebuilt to the byte. At commit d7bffe1, `make finish views` builds release
1.0 into build/makalu/, and `make eco-1p1` builds release 1.1 from it into
build/makalu_1p1/.

- Release commit: c3285cc. Run: clean-c3285cc (runs/eco-1.1.rst,
  runs/runs.csv), `make signoff THREADS=8` from a clean clone of c3285cc,
  on 2026-12-24 from 03:21 to 06:10: release 1.0's flow, release 1.1's
  patched copy, resynthesis, ECO, GDS and views, then both sign-off
  configurations side by side and our final checks on each. Release 1.0's
  synthesis, scan, routed, repaired and final databases and netlists equal
  those of the run before it (clean-18bde07) to the byte (1_synth.v,
  5_scan.v, 7_route.odb, 7_eco.odb, 7_eco2.odb, 8_final.odb and 8_final.v
  compared); its GDS differs only in the date stamps of its records.
- Verdict of signoff/makalu_1p1.toml: **SIGNOFF OPEN, 31 checks passed, open only routing**, the same 'tool:' row as
  release 1.0 (makalu_1p1:routing:top_layer in signoff/pending, retried
  with signoff 1.6d in this run). frozen passed (ports, pins, pin order,
  outline, clock tree, placement), and equiv proved the patched database
  equal to the resynthesized RTL. Release 1.0's configuration in the same
  run: **SIGNOFF OPEN, 30 passed, open only routing**.
- Release bars: `signoff run signoff/makalu_1p1.toml -D
  build=build/makalu_1p1 --release --out build/signoff/release_1p1 -j 4`
  on the same build, 04:44 to 06:10: **SIGNOFF FAIL, 31 passed, failed only routing**, the same tool row (under the release bars an open item fails)
  (runs/eco-1.1.rst, Release bars).
- Figures: setup +0.017 ns (+0.016804), hold +0.048 ns (+0.048096), 51.96 mW, IR 0.73%, mutants 26 of 30 and control 14 of 20, coverage 98.0% of lines and 96.4% of branches (on the patched RTL), record 21 of 21. ECO goals: 49 cells added (at most 63), 45 removed (at most 75), none resized or moved, 264 nets rerouted (at most 400); the ECO's own count of 60 added cells also holds the 11 diodes, which sign-off's cells_added leaves out.
- Stricter antenna run on release 1.1's GDS (`make eco-antenna-strict`,
  part of its final checks): no gate over 200 ("ANTENNA 0 gates over 200, 0 over 220"), where release 1.0 has 22 over 200 and 4 over 220. The 11 diodes sit on the pins that
  the flagged gates' nets really reach, traced in the GDS
  (scripts/antenna_trace.py, `make antenna-pins`); the first list took the
  pin nearest each gate and had four wrong.
- Our own final checks on release 1.1 in the same run: the floorplan check
  (10 of 10), scan shift through all 8 chains, the clock report, BIST
  through the TAP with IDCODE 0x25742001 (6 of 6 runs), the four-state
  reset run (0 of 28 unknown on the patched RTL and the final netlist),
  current density and hold buffers (1.37%) passed, and the patch script's
  bad input and the planted keep-out wire failed as they must. Release
  1.0's final checks in the same run passed too.
- runs/signoff.csv holds release 1.1's 19 figures (rows makalu_1p1),
  recorded again from run clean-c3285cc's build of the release commit
  (`signoff run signoff/makalu_1p1.toml --only
  bench,size,placement,routing,power,slack,constrained,exceptions --record`
  on that folder, 2026-12-24). The first rows came from an earlier ECO build
  whose four diodes sat on other pins.
- Open for release 1.1: the routing tool row, so the release bars fail on
  it alone.
- CI also runs release 1.1's bench (`make eco-bench`, about 2 minutes, after
  the flow checks and beside release 1.0's mutants): `.ci/run` on a clean
  clone of c3285cc with an empty HOME passed in 764 s, with the clean run's
  flow beside it.

### Release 1.2

Release 1.2 is the database meant for tape-out: release 1.1's function on a
spare-cell base, with release 1.1's change carried in the metal layers only
(design review R21 and S1 to S5; runs/release-1.2.rst, with a picture of
the fabric and the one spare used). The base is release 1.0's final
database with 845 spares in 65 clusters on a regular grid, their 325 tie
cells, release 1.1's 11 SRAM-pin diodes and 6 more from the base's antenna
rounds, all in free sites, with no released cell moved, resized or removed.
Release 1.2 then moves 14 pins: 2 to a tie-low net, 9 to other existing
nets, and 3 onto one spare nand2_1. Three gates are left dead in place.

- State: **not signed off; open.** On the development build of commit
  f0ba41c the base ended SIGNOFF PARTIAL with 9 checks passed and only the
  routing tool row open, and release 1.2's sign-off run (stopped before its
  verdict) failed routing, lvs and parasitics on one cause: the 18 nets the
  change touched were left without wires by the ECO's detailed routing.
  frozen (base_layers included), goals, equiv, rtl, gatesim, drc and the
  rest passed, and so did our final checks (runs/release-1.2.rst).
- No whole `make signoff` of all four databases from a clean clone has run.
- CI (`.ci/run`, empty HOME) passed on a clean clone of f0ba41c in 914 s.

## Use

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`,
the OpenROAD flow scripts' IHP platform in `$FLOW_HOME` (for the kit's views
as the flow reads them), and the `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS from it counts as signed off. rumur runs the
Murphi models outside CI.

| command | what it does |
|---|---|
| `make test` | the CI test: model self tests, the two alternate-bin proofs and their bad copies, the frame-queue unit bench and its run on a bad copy, the sign-off bench with coverage and mutants, the flow through placement and scan, our floorplan and scan check and its runs on bad input, and `signoff run --early` on the stitched database |
| `make synth floorplan pdn place scan` | the flow stage by stage into build/makalu/ |
| `make cts route eco finish` | clock trees, routing, three rounds of post-route repair on extracted wires, GDS with seal ring and fill |
| `make finish views` | final database, GDS and views in build/makalu/ |
| `make tolerance` | the bench's tolerance run alone (T-mode frames at 80 and 40 kHz deviation, and the carrier off the nominal deviation), a listed miss that fails |
| `make check-alternate` | the induction proof that a context holds an alternate bin only while valid |
| `make check-alternate-start` | the induction proof that the alternate start's reset reaches no output |
| `make signoff` | every stage from a clean checkout, the views and the picture, then the sign-off command and our own final checks |
| `make views` | hand-off views into build/makalu/views/: GDS, LEF, Liberty at slow, typical and fast, netlist with and without supply pins, SPEF a corner, SDC a mode, pad list (doc/integration.rst) |
| `make final-checks` | our own checks on the final netlist and database: floorplan, scan shift, clock report, BIST through the TAP, four-state reset, current density, hold buffers and the planted keep-out wire |
| `make antenna-strict` | the stricter antenna run on the final GDS |
| `make clock-report` | clock insertion, skew, lockup-latch and clock-meeting hold, and the worst paths, one session a mode and corner |
| `make test-pins` | the pad tables of doc/test.rst from the final database |
| `make scan-order-doc` | doc/scan_chains.txt from the final database |
| `make model` | the Murphi models (the claim model follows release 3.0's rules and does not finish within its limit) |
| `make cases` | regenerate the test inputs in tests/cases/ |
| `python3 model/context_runs.py` | the context cases of design review R24 at random on the reference model, 40 runs a family |
| `cd model && python3 reception_limits.py` | the interface note's reception limits on the reference model (about 5 minutes on 4 workers) |

runs/ has the table of runs (runs/runs.csv) and a short record of each run
that decided something. The chain order for the test engineer is
doc/scan_chains.txt, written by scripts/chain_order.py from the final
database; `make signoff` writes it again to
build/makalu/scan_chains_final.txt, and sign-off compares the two.
