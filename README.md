# makalu-wmrx

makalu-wmrx is a Wireless M-Bus collector receiver for the C and T modes, a
whole chip in IHP SG13G2. It takes 8-bit I and Q words from an external
sub-GHz transceiver, searches 24 frequency-offset bins for the header of
both modes, demodulates up to eight frames from a 5 ms capture ring, checks
every block CRC and queues finished frames for a host on SPI. It runs at
115 MHz with about 35,000 logic cells and six SRAM macros in a 64-pad ring,
and is tested by full scan and a march BIST behind JTAG.

![layout of the routed chip](doc/layout.png)

The picture is the final database of the closing run (`make picture`): ring
banks on the west, history south, context north, queue banks east, and the
keep-out for the process monitor in the northeast corner of the core.

**The chip is not signed off: no run has ended SIGNOFF PASS.** Release 1.1,
an ECO on release 1.0's final database that takes CRC_ERRORS out of LOSS,
ended SIGNOFF OPEN with only the same routing 'tool:' row open in run clean-c3285cc, a whole `make signoff` of both releases
from a clean clone of its release commit (section Release 1.1 below). The
figures of this section and of the table are release 1.0's. The closing
run is `make signoff THREADS=8` from a clean clone of commit d6f7939, moved
to commit b4201a8 during its fill stage (runs/runs.csv row clean-b4201a8,
record in runs/closing.rst), on 2026-12-23 from 12:21; its sign-off command
ended at 15:23 with **SIGNOFF OPEN, 30 checks passed, open only routing**,
and `make signoff` exited 0. The commits between the two change only the
bench, the test plan and this file, which no flow stage reads, so every
stage ran from the committed files and the sign-off step with the bench of
b4201a8. Among the checks passed are slack (setup +0.016 ns at slow, hold
+0.051 ns at fast, every mode), mutants (control 14 of 20), drc with seal
ring and fill, lvs, antenna, electrical, ir, power, gatesim, equiv, rtl,
crossings, bench, coverage, rebuilt and record (21 of 21 figures of
runs/signoff.csv). Our own final checks passed. runs/signoff.csv was then
written again from this run's build (`signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions
--record`), and came out the same file. Every database from
routing to the final one is byte-identical to that of the previous closing
run, clean-4463354, whose flow files are the same. Release 1.1's commits leave release 1.0's
RTL, constraints and flow stages unchanged, and run eco-1.1 rebuilt
release 1.0's databases to the byte.

Open:

- routing, top_layer (the only row of signoff/pending, a 'tool:' row): the
  check counts the 32 signal ports, bond pads on TopMetal2 by the kit's pad
  design, as nets above Metal5. Our floorplan check finds every routed
  signal wire on Metal1 to Metal5. Retried with signoff 1.6d in the closing
  run and again in runs clean-18bde07 and clean-c3285cc (both releases),
  with the same 32 items. This item alone keeps the verdict from
  SIGNOFF PASS.

## Targets and results

Figures come from the closing run (run clean-b4201a8, `make signoff
THREADS=8` from a clean clone; flow from commit d6f7939, sign-off step at
commit b4201a8), unless a row names another run. Its flow results equal
those of clean-4463354 to the byte, so rows that name that run hold for it.

| target | limit | measured | state |
|---|---|---|---|
| setup, slow corner, every mode | 0 ns slack at 8.695 ns | +0.016 ns (demodulator store-word compare) | met |
| hold, every mode and corner | 0 ns slack | +0.051 ns (fast) | met |
| clk insertion delay, func | | 1.846 to 2.090 ns slow, 0.770 to 0.921 ns fast | recorded |
| clk skew among registers and macros | | 0.244 ns slow, 0.151 ns fast (0.549 and 0.270 in clean-7a0c6f0; runs/cts-skew.rst) | recorded |
| clk skew at the port registers, shift | | 0.213 ns slow, 0.127 ns fast (23 registers) | recorded |
| spi_sclk and tck insertion and skew | | spi_sclk 0.779 to 0.793 ns, tck 0.911 to 0.983 ns (slow) | recorded |
| hold at the lockup latch and where clk and spi_sclk meet, shift, fast | 0 ns | +0.125 ns and +0.338 ns | met |
| longest correlator sweep | 575 cycles | 553 cycles | met |
| frames lost in the workload | 0 | 0 of 8 | met |
| BIST, one March C- pass over six macros | 50,000 cycles | 5,125 cycles | met |
| logic cells | 62,000 (sign-off ceiling) | 35,155 | met |
| utilization, cells and macros over core less keep-out | 52 +- 3% | 52.4% on the final database | met |
| die | at most 6,086,089 um2 | 2,460 um square, 6,051,600 um2; core 1,759.68 x 1,757.70 um | met |
| scan chains within 5% of the mean | 5% | 8 chains of 701 to 702 flops (5,610) | met |
| lockup latch where a chain changes clock tree | every change | 1 latch, 1 change | met |
| scan shift through every chain, final netlist | all chains | 8 of 8 | met |
| BIST through the TAP, final netlist | pass, and fail on a planted fault | pass; a planted fault in each macro kind found at its macro and address | met |
| no control output unknown after reset (four-state) | 0 | 0 of 28 on RTL and final netlist | met |
| hold buffers | under 8% of cell area | 1.37% (658 cells) | met |
| gate-level runs of the bench, synthesized and final netlists | pass | 22 of 22 items | met |
| power of the workload, full-load phase, all eight contexts busy (typical) | | 51.95 mW | recorded |
| static IR drop at full load | 1.6% (the specification's 2% at 1.25 x full load) | VDD 0.62%, VSS 0.73% (0.78% and 0.92% at 1.25 x) | met |
| supply current density at 1.25 x full load | under 70% of DC limit | 32.4% worst (TopVia1 on VSS) | met |
| slew, load and fanout | every pin | 37 of 37 items | met |
| antennas | none | 0 nets | met |
| antennas, stricter run of the kit's deck (`make antenna-strict`) | ratio 220 may stand | 243.4 worst, 2 SRAM input pins over 220 | missed |
| LVS | clean | 24 of 24 items | met |
| DRC with seal ring and fill | clean | 0 markers, density included | met |
| final netlist against the RTL | equal | rtl 7 of 7, equiv 6 of 6 | met |
| mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 14 of 20 (70%) in control | met |
| coverage | 90% of lines and branches | 98.0% of lines (1,382 of 1,410), 96.4% of branches (543 of 563) | met |
| CI (`.ci/run`, empty HOME) | 20 minutes aimed, 180 limit | 1,071 s (17.9 minutes), `.ci/run` on a clean clone of b4201a8 with an empty HOME and a 4-thread sign-off record run beside it; 1,040 s on 367b308 with nothing beside it | met |

## What is closed and what is open

Closed:

- Specification: doc/plan.rst with the unit notes, doc/interface.rst
  (including what each port does while the march owns the memories), the
  review table doc/design_review.rst (R1 to R19, each with the test or run
  that shows its fix), the overlap note doc/overlap.rst and the constraints
  note doc/constraints.rst.
- The reference model (model/receiver.py, `make check-model`) and the Murphi
  models of the replay and the claim pipeline (`make model`).
- The whole RTL at full size, LANES = 6 (runs/lanes.rst), with the closure
  changes listed in doc/plan.rst, RTL freeze: R19 (a frame's header carries
  its own detections' bin and offset) and the march's ownership of the
  ports.
- The testbench: every run passing on the RTL and on the synthesized and
  final netlists (`make bench`, sign-off bench and gatesim), the frame-queue
  unit bench, and the interrupted run (rst_n alone mid-reception and
  mid-burst from Verilator's random reset, every port behind the march, the
  overrun scan releasing a context busy at the march start, and marches on
  and one cycle after a frame's last context load, which bracket that load
  at the pins). The control
  mutants reach 14 of 20; the six survivors are argued equivalent in
  doc/testplan.rst, Mutant survivors.
- The flow from synthesis to a GDS with seal ring and fill: scan stitching
  with one lockup latch, clock trees with the gated branches balanced
  (runs/cts-skew.rst), routing, two rounds of post-route repair on extracted wires (flow/makalu/eco.tcl,
  runs/eco-rounds.rst), and our own checks (doc/checks.rst). Timing in
  every mode and corner, DRC, LVS, antennas, slew and load, IR drop,
  current density and utilization are met.
- Test hand-off: doc/test.rst (pin map of the 64 pads in every mode, scan
  protocol, chain table, BIST procedure with its codes, counts and good-die
  values) and doc/scan_chains.txt, the order of every flop, which sign-off
  compares with the one rebuilt from the final database.
- Integration: doc/integration.rst and `make views`.

- Release 1.1: the ECO of the LOSS change (eco/, flow/makalu/eco_1p1.tcl,
  scripts/eco_patch.py, signoff/makalu_1p1.toml), signed off to SIGNOFF
  OPEN with only the routing tool row open, and its GDS clean in the
  stricter antenna run (section Release 1.1).

Open: the routing tool row (above), for both releases.

Weaknesses found and not fixed, outside the pending list:

- Setup ends at +0.016 ns, at the post-route repair's setup margin of
  0.02 ns (the first ECO round started from -0.143 ns), on the same
  demodulator path as before (runs/cts-skew.rst). Hold sits at its repair
  margin (+0.051 ns at fast).
- Release 1.0 only: two SRAM input pins read an antenna ratio over 220 in
  `make antenna-strict`, the kit's antenna deck in a copy that counts only
  diodes over 0.16 um2 (243.4 and 237.2 in queue1; nine more pins between
  200.2 and 219.3 in queue1, queue0, history and ring0). The kit's own deck
  (0 items) and the sign-off antenna check pass them, since they count the
  driver's diffusion that a higher metal joins. Release 1.0 is handed off
  as it is; release 1.1's diodes on those 11 pins leave no gate over 200.
- The sign-off bench's runs take 101 s together (the bench check's note in
  the closing run), against the 40 s that sign-off asks for to keep gatesim
  and mutants short.
- The interrupted run checks the march rows of the interface for one frame
  and two march positions. A record queued in a march is checked for its
  size only, since FIFO_DATA reads 0 until rst_n, and a last slot that fails
  its CRC or hunts to its limit in a march is not run (doc/testplan.rst).

## Release 1.0

Release 1.0 was commit 367b308, with the design, flow, constraints and
sign-off configuration of commit 7a0c6f0. The closing run above comes after
it and has no release of its own: the release bars were not run on it. The
hand-off views and documents listed here are made the same way from it.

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

## Release 1.1

Release 1.1 takes CRC_ERRORS out of LOSS, so that irq no longer rises on
false detections, and reads VERSION 0x02 and IDCODE 0x25742001 (design
review R20; interface note, Registers). It is made as an ECO on release
1.0's final database: the RTL and bench changes are patches in eco/ that
make applies to a copy, the copy is resynthesized, and
flow/makalu/eco_1p1.tcl brings the changed registers' cones into the
routed database and puts a diode on each SRAM input that the stricter
antenna run of release 1.0 flags (runs/eco-1.1.rst, with a picture of the
ECO's cells). Release 1.0's RTL, constraints and flow are unchanged, and
its databases are rebuilt to the byte. `make finish views` builds release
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

## Release 1.2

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
| `make test` | the CI test: model self tests, the frame-queue unit bench and its run on a bad copy, the sign-off bench, the flow through placement and scan, our floorplan and scan check and its runs on bad input, `signoff run --early` on the stitched database, and release 1.1's bench on its patched RTL (`make eco-bench`) |
| `make synth floorplan pdn place scan` | the flow stage by stage into build/makalu/ |
| `make cts route eco finish` | clock trees, routing, two rounds of post-route repair on extracted wires, GDS with seal ring and fill |
| `make signoff` | every stage of every release from a clean checkout, the views, then the sign-off command and our own final checks on each: release 1.0's sign-off, release 1.1, and the base followed by release 1.2, side by side |
| `make base`, `make signoff-base` | the spare-cell base into build/makalu_base/ (flow/makalu/base.tcl), then its sign-off run (--only) and the spread check with its bad inputs (`make base-checks`) |
| `make release-1p2`, `make signoff-1p2` | release 1.2: the metal-only change on the base, GDS and views in build/makalu_1p2/, then its sign-off command (signoff/makalu_1p2.toml) and our final checks, with the base-layer XOR against the base's GDS |
| `make finish views` | release 1.0: final database, GDS and views in build/makalu/ |
| `make eco-1p1` | release 1.1: the patched RTL copy, its resynthesis, the ECO on release 1.0's final database, GDS and views in build/makalu_1p1/ |
| `make eco-signoff`, `make eco-final-checks` | release 1.1's sign-off command (signoff/makalu_1p1.toml) and our own checks on its final netlist and database |
| `make eco-antenna-strict`, `make eco-picture` | the stricter antenna run on release 1.1's GDS, and the picture of the ECO's cells |
| `make antenna-strict`, then `make antenna-pins` | the stricter antenna run on release 1.0's GDS (it fails there: four gates over 220), then the SRAM pin behind each gate over 200, checked against release 1.1's diode list |
| `make views` | hand-off views into build/makalu/views/: GDS, LEF, Liberty at slow, typical and fast, netlist with and without supply pins, SPEF a corner, SDC a mode, pad list (doc/integration.rst) |
| `make clock-report` | clock insertion, skew, lockup-latch and clock-meeting hold, and the worst paths, one session a mode and corner |
| `make test-pins` | the pad tables of doc/test.rst from the final database |
| `make model` | the Murphi models |
| `make cases` | regenerate the test inputs in tests/cases/ |

runs/ has the table of runs (runs/runs.csv) and a short record of each run
that decided something. The chain order for the test engineer is
doc/scan_chains.txt, written by scripts/chain_order.py from the stitched
database; `make signoff` writes it again from the final database to
build/makalu/scan_chains_final.txt, and sign-off compares the two.
