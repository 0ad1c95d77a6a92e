# makalu-wmrx

makalu-wmrx is a Wireless M-Bus collector receiver for the C and T modes, a
whole chip in IHP SG13G2. It takes 8-bit I and Q words from an external
sub-GHz transceiver, searches 24 frequency-offset bins for the header of
both modes, demodulates up to eight frames from a 5 ms capture ring, checks
every block CRC and queues finished frames for a host on SPI. It runs at
115 MHz with about 36,000 logic cells and six SRAM macros in a 64-pad ring,
and is tested by full scan and a march BIST behind JTAG.

![layout of the routed chip](doc/layout.png)

The picture is release 2.0's final database (`make picture`): ring banks on
the west, history south, context north, queue banks east, and the keep-out
for the process monitor in the northeast corner of the core.

**The chip is not signed off: no run has ended SIGNOFF PASS.** The current
release is 2.0, a new layout from the RTL with release 1.1's function and
the claimed-context rules of design review R22 (section Release 2.0). Its
run is clean-66101e5: `make signoff` from a clean clone of commit 66101e5,
whose flow was moved to commit 18ffc6b for a third post-route round, and
whose sign-off step ran there (section Release 2.0, runs/release-2.0.rst,
runs/runs.csv). Its sign-off command ended
**SIGNOFF OPEN, 29 checks passed, open only routing** (the 'tool:' row
below), and `make signoff` exited 0 after our own final checks, which all
passed. Among the checks passed are slack (setup +0.153 ns at slow, hold
+0.051 ns at fast, every mode), electrical, drc with seal ring and fill,
lvs, antenna, ir, power, gatesim (24 of 24), equiv, rtl, crossings, bench,
coverage, mutants (control 14 of 20), rebuilt and record (21 of 21 figures
of runs/signoff.csv). The lock check read N/A in the clone, which has no
copy of the locked limits beside it; signoff/makalu.limits.toml is the
locked file unchanged.

Open:

- routing, top_layer (the only makalu row of signoff/pending, a 'tool:'
  row): the check counts the 32 signal ports, bond pads on TopMetal2 by the
  kit's pad design, as nets above Metal5. Our floorplan check finds every
  routed signal wire on Metal1 to Metal5. Retried with signoff 1.6d in
  release 2.0's run, with the same 32 items. This item alone keeps the
  verdict from SIGNOFF PASS.
- The stricter antenna run of the kit's deck (`make antenna-strict`, our
  own check) lists 32 gates over a ratio of 200 and 10 over 220 (worst
  249.3) on release 2.0's GDS, all at SRAM inputs. Release 1.1 cleared the
  same kind of finding of release 1.0 with diodes placed by its ECO; release
  2.0's flow places none. The kit's deck and the sign-off antenna check pass
  them.
- The receiver misses the chip-rate and deviation tolerance that EN 13757-4
  allows a T-mode meter (interface note, Reception limits).

## Targets and results

Figures come from release 2.0's run clean-66101e5 unless a row names
another run.

| target | limit | measured | state |
|---|---|---|---|
| setup, slow corner, every mode | 0 ns slack at 8.695 ns | +0.153 ns (tick count to the arrival field of commit_header1) | met |
| hold, every mode and corner | 0 ns slack | +0.051 ns (fast) | met |
| clk insertion delay, func | | 1.929 to 2.186 ns slow, 0.815 to 0.950 ns fast | recorded |
| clk skew among registers and macros | | 0.257 ns slow, 0.136 ns fast | recorded |
| clk skew at the port registers, shift | | 0.118 ns slow, 0.082 ns fast (23 registers) | recorded |
| spi_sclk and tck insertion and skew | | spi_sclk 0.774 to 0.781 ns, tck 0.922 to 0.990 ns (slow) | recorded |
| hold at the lockup latch and where clk and spi_sclk meet, shift, fast | 0 ns | +0.140 ns and +0.336 ns | met |
| longest correlator sweep | 575 cycles | 553 cycles | met |
| frames lost in the workload | 0 | 0 of 8 | met |
| frames of the claims cases at their own bin, queued once | all | 9 cases and 2 more, every frame | met |
| BIST, one March C- pass over six macros | 50,000 cycles | 5,125 cycles | met |
| logic cells | 62,000 (sign-off ceiling) | 36,003 at synthesis (41,953 with buffers and ties, the sign-off count) | met |
| utilization, cells and macros over core less keep-out | 52 +- 3% | 52.9% on the final database | met |
| die | at most 6,086,089 um2 | 2,460 um square, 6,051,600 um2; core 1,759.68 x 1,757.70 um | met |
| scan chains within 5% of the mean | 5% | 8 chains of 715 to 716 flops (5,722) | met |
| lockup latch where a chain changes clock tree | every change | 1 latch, 1 change | met |
| scan shift through every chain, final netlist | all chains | 8 of 8 | met |
| BIST through the TAP, final netlist | pass, and fail on a planted fault | pass; a planted fault in each macro kind found at its macro and address; IDCODE 0x35742001 | met |
| no control output unknown after reset (four-state) | 0 | 0 of 28 on RTL and final netlist | met |
| hold buffers | under 8% of cell area | 1.25% (610 cells) | met |
| gate-level runs of the bench, synthesized and final netlists | pass | 24 of 24 items | met |
| power of the workload, full-load phase, all eight contexts busy (typical) | | 53.63 mW | recorded |
| static IR drop at full load | 1.6% (the specification's 2% at 1.25 x full load) | VDD 0.65%, VSS 0.76% | met |
| supply current density at 1.25 x full load | under 70% of DC limit | 33.5% worst (TopVia1) | met |
| slew, load and fanout | every pin | 37 of 37 items | met |
| antennas | none | 0 nets | met |
| LVS | clean | 24 of 24 items | met |
| DRC with seal ring and fill | clean | 3 of 3 items | met |
| final netlist against the RTL | equal | rtl 7 of 7, equiv 6 of 6 | met |
| antennas, stricter run of the kit's deck (`make antenna-strict`) | ratio 220 may stand | 249.3 worst, 10 gates over 220 (32 over 200), all at SRAM inputs | missed |
| mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 14 of 20 (70%) in control | met |
| coverage | 90% of lines and branches | 98.4% of lines (1,417 of 1,440), 97.0% of branches (577 of 595) | met |
| CI (`.ci/run`, empty HOME) | 20 minutes aimed, 180 limit | 1,263 s (21.1 minutes, `.ci/run` on a clean clone of 4d9c838 with an empty HOME); 1,168 s on 7882adf, each with a sign-off run beside it | met, 1.1 minutes over the aim |

## What is closed and what is open

Closed:

- Specification: doc/plan.rst with the unit notes, doc/interface.rst
  (with the reception limits measured on the reference model, the arrival
  and carrier accuracy of a record, the snapshots and what each port does
  while the march owns the memories), the review table
  doc/design_review.rst (R1 to R22, each with the test or run that shows its
  fix), the overlap note doc/overlap.rst and the constraints note
  doc/constraints.rst.
- The reference model (model/receiver.py, `make check-model`, which checks
  every record of the workload and the claims cases at its own carrier) and
  the Murphi models of the replay and the claim pipeline (`make model`: four
  runs pass, 16 of 16 planted faults caught).
- The whole RTL at full size, LANES = 6 (runs/lanes.rst), with the changes
  listed in doc/plan.rst, RTL freeze, the last of them R22.
- The testbench: every run passing on the RTL and on the synthesized and
  final netlists (`make bench`, sign-off bench and gatesim), with the
  claims run for R22, the frame-queue unit bench, and the interrupted run.
  The control mutants reach 14 of 20; the six survivors are argued
  equivalent in doc/testplan.rst, Mutant survivors.
- The flow from synthesis to a GDS with seal ring and fill: scan stitching
  with one lockup latch, clock trees with the gated branches balanced
  (runs/cts-skew.rst), routing, three rounds of post-route repair on
  extracted wires, the last one resizing only (flow/makalu/eco.tcl,
  runs/eco-rounds.rst, runs/release-2.0.rst), and our own checks
  (doc/checks.rst), whose floorplan check holds the requirements' own
  utilization and keep-out targets.
- Test hand-off: doc/test.rst (pin map of the 64 pads in every mode, scan
  protocol, chain table, BIST procedure with its codes, counts and good-die
  values, IDCODE 0x35742001) and doc/scan_chains.txt, the order of every
  flop, which sign-off compares with the one rebuilt from the final database.
- Integration: doc/integration.rst and `make views`.

Open: the routing tool row, the stricter antenna run and the T-mode
tolerance (above).

Weaknesses found and not fixed, outside the pending list:

- A hunting frame's tones now claim contexts of their own, so NO_SYNC
  counts more (interface note, Registers), and eight frames in their
  preambles at once need more than eight contexts. The bench's full-load
  case, eight frames past their sync words, keeps every context busy with
  none lost.
- The claims run is 102 ms of simulation, and the bench's runs take some
  90 s together against the 40 s that sign-off asks for to keep gatesim and
  mutants short.
- Control mutants are exactly at their bar (14 of 20). A merge window of 34
  ticks in place of 40 passes every run, and a detection in the cycle in
  which a tick ends is checked only by the claim model (doc/testplan.rst,
  Not covered).
- The interrupted run checks the march rows of the interface for one frame
  and two march positions (doc/testplan.rst).

## Release 2.0

Release 2.0 is a new layout of the RTL. It carries release 1.1's change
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
| `make test` | the CI test: model self tests, the frame-queue unit bench and its run on a bad copy, the sign-off bench with coverage and mutants, the flow through placement and scan, our floorplan and scan check and its runs on bad input, and `signoff run --early` on the stitched database |
| `make synth floorplan pdn place scan` | the flow stage by stage into build/makalu/ |
| `make cts route eco finish` | clock trees, routing, three rounds of post-route repair on extracted wires, GDS with seal ring and fill |
| `make finish views` | release 2.0: final database, GDS and views in build/makalu/ |
| `make signoff` | every stage from a clean checkout, the views and the picture, then the sign-off command and our own final checks |
| `make views` | hand-off views into build/makalu/views/: GDS, LEF, Liberty at slow, typical and fast, netlist with and without supply pins, SPEF a corner, SDC a mode, pad list (doc/integration.rst) |
| `make final-checks` | our own checks on the final netlist and database: floorplan, scan shift, clock report, BIST through the TAP, four-state reset, current density, hold buffers and the planted keep-out wire |
| `make antenna-strict` | the stricter antenna run on the final GDS |
| `make clock-report` | clock insertion, skew, lockup-latch and clock-meeting hold, and the worst paths, one session a mode and corner |
| `make test-pins` | the pad tables of doc/test.rst from the final database |
| `make scan-order-doc` | doc/scan_chains.txt from the final database |
| `make model` | the Murphi models |
| `make cases` | regenerate the test inputs in tests/cases/ |

runs/ has the table of runs (runs/runs.csv) and a short record of each run
that decided something. The chain order for the test engineer is
doc/scan_chains.txt, written by scripts/chain_order.py from the final
database; `make signoff` writes it again to
build/makalu/scan_chains_final.txt, and sign-off compares the two.
