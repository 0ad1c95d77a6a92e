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

**The chip is not signed off: the sign-off verdict is SIGNOFF OPEN, not
SIGNOFF PASS.** The closing run is `make signoff THREADS=8` from a clean
clone of commit 7a0c6f0 (runs/runs.csv row clean-7a0c6f0, record in
runs/closing.rst), on 2026-12-23 from 02:25; its sign-off command ended at
05:51. It ran every stage from the committed files (the clone was made at
commit 4d95146 and moved to 7a0c6f0, which changes only signoff/pending,
before its sign-off step), then the sign-off command and our own final
checks. 29 checks passed, among them slack (setup +0.082 ns at slow, hold
+0.050 ns at fast, every mode), drc with seal ring and fill, lvs, antenna,
electrical, ir, power, gatesim, equiv, rtl, crossings, bench, coverage and
rebuilt (the committed chain order equals the one written from the final
database).

Open:

- routing, top_layer: a fault of the check, which counts the 32 signal
  ports, bond pads on TopMetal2 by the kit's pad design, as nets above
  Metal5. Our floorplan check finds every routed signal wire on Metal1 to
  Metal5. This row is a 'tool:' row of signoff/pending.
- mutants, control: 13 of 20 caught against 14 needed. doc/testplan.rst
  gives each of the seven survivors its argument: six are equivalent at the
  pins, and one changes only outputs that the interface leaves undefined
  while the march owns the memories.

The verdict is SIGNOFF OPEN: everything that did not pass is on the pending
list, and the only rows there are these two. The release bars
(`signoff run --release`, runs/release-1.0.rst) fail on the same two items
and pass every other check.

## Targets and results

Figures come from the closing run (commit 7a0c6f0, `make signoff
THREADS=8` from a clean clone, run clean-7a0c6f0), unless a row names
another run.

| target | limit | measured | state |
|---|---|---|---|
| setup, slow corner, every mode | 0 ns slack at 8.695 ns | +0.082 ns (demodulator store-word compare) | met |
| hold, every mode and corner | 0 ns slack | +0.050 ns (fast) | met |
| clk insertion delay, func | | 1.864 to 2.413 ns slow, 0.787 to 1.057 ns fast | recorded |
| clk skew among registers and macros | | 0.549 ns slow, 0.270 ns fast (the demodulator's gated branch; runs/closing.rst) | recorded |
| clk skew at the port registers, shift | | 0.162 ns slow, 0.076 ns fast (23 registers) | recorded |
| spi_sclk and tck insertion and skew | | spi_sclk 0.784 to 0.799 ns, tck 0.913 to 0.984 ns (slow) | recorded |
| hold at the lockup latch and where clk and spi_sclk meet, shift, fast | 0 ns | +0.121 ns and +0.347 ns | met |
| longest correlator sweep | 575 cycles | 553 cycles | met |
| frames lost in the workload | 0 | 0 of 8 | met |
| BIST, one March C- pass over six macros | 50,000 cycles | 5,125 cycles | met |
| logic cells | 62,000 (sign-off ceiling) | 35,155 | met |
| utilization, cells and macros over core less keep-out | 52 +- 3% | 52.5% on the final database | met |
| die | at most 6,086,089 um2 | 2,460 um square, 6,051,600 um2; core 1,759.68 x 1,757.70 um | met |
| scan chains within 5% of the mean | 5% | 8 chains of 701 to 702 flops (5,610) | met |
| lockup latch where a chain changes clock tree | every change | 1 latch, 1 change | met |
| scan shift through every chain, final netlist | all chains | 8 of 8 | met |
| BIST through the TAP, final netlist | pass, and fail on a planted fault | pass; a planted fault in each macro kind found at its macro and address | met |
| no control output unknown after reset (four-state) | 0 | 0 of 28 on RTL and final netlist | met |
| hold buffers | under 8% of cell area | 1.26% (607 cells) | met |
| gate-level runs of the bench, synthesized and final netlists | pass | 22 of 22 items | met |
| power of the workload, full-load phase, all eight contexts busy (typical) | | 52.0 mW | recorded |
| static IR drop at full load | 1.6% (the specification's 2% at 1.25 x full load) | VDD 0.62%, VSS 0.73% (0.78% and 0.91% at 1.25 x) | met |
| supply current density at 1.25 x full load | under 70% of DC limit | 32.5% worst (TopVia1 on VSS) | met |
| slew, load and fanout | every pin | 37 of 37 items | met |
| antennas | none | 0 nets | met |
| LVS | clean | 24 of 24 items | met |
| DRC with seal ring and fill | clean | 0 markers, density included | met |
| final netlist against the RTL | equal | rtl 7 of 7, equiv 6 of 6 | met |
| mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 13 of 20 (65%) in control | open |
| coverage | 90% of lines and branches | 97.9% of lines, 96.3% of branches | met |
| CI (`.ci/run`, empty HOME) | 20 minutes aimed, 180 limit | 1,040 s (17.3 minutes), `.ci/run` on a clean clone of 367b308 with an empty HOME and no flow or sign-off run beside it; CI's own run of 367b308 took 1,068 s | met |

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
  mid-burst from Verilator's random reset, and every port behind the march).
- The flow from synthesis to a GDS with seal ring and fill: scan stitching
  with one lockup latch, clock trees (runs/cts-skew.rst), routing, two
  rounds of post-route repair on extracted wires (flow/makalu/eco.tcl,
  runs/eco-rounds.rst), and our own checks (doc/checks.rst). Timing in
  every mode and corner, DRC, LVS, antennas, slew and load, IR drop,
  current density and utilization are met.
- Test hand-off: doc/test.rst (pin map of the 64 pads in every mode, scan
  protocol, chain table, BIST procedure with its codes, counts and good-die
  values) and doc/scan_chains.txt, the order of every flop, which sign-off
  compares with the one rebuilt from the final database.
- Integration: doc/integration.rst and `make views`.

Open, each in signoff/pending with its figure and reason:

- routing, top_layer (a 'tool:' row): the 32 signal ports are bond pads on
  TopMetal2, which the check counts as nets above Metal5. Seen again with
  signoff 1.6d in the closing run; our floorplan check's layer test finds no
  routed signal wire above Metal5.
- mutants, control: 13 of 20 caught, 14 needed. The seven survivors (93,
  94, 95, 97, 99, 100, 107) and the argument for each are in
  doc/testplan.rst, Mutant survivors. Six are equivalent at the pins. The
  seventh (94, the context macro's enable not gated by bist_own) differs
  only in the first clk cycle of a march, in outputs that the interface
  leaves undefined while the march owns the memories.

Weaknesses found and not fixed, outside the pending list:

- The demodulator's gated clock branch (807 sinks) arrives up to 0.35 ns
  after the other branches at slow, which gives clk its 0.549 ns of skew;
  the tree stage found no trunk net early enough for it. Feeding that gate
  from the root was not tried.
- Hold at the worst endpoints sits at the repair margin (+0.050 ns at
  fast), with nothing more in hand.
- The sign-off bench's runs take 84 s together (the bench check's note in
  our own run of `.ci/run` on 367b308), against the 40 s that sign-off asks
  for to keep gatesim and mutants short.

## Release 1.0

Release 1.0 is the commit of this README. Its design, flow, constraints and
sign-off configuration are those of commit 7a0c6f0; the commits after it
change only the README, runs/, doc/ notes and runs/signoff.csv.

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

## Use

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`,
the OpenROAD flow scripts' IHP platform in `$FLOW_HOME` (for the kit's views
as the flow reads them), and the `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS from it counts as signed off. rumur runs the
Murphi models outside CI.

| command | what it does |
|---|---|
| `make test` | the CI test: model self tests, the frame-queue unit bench and its run on a bad copy, the sign-off bench, the flow through placement and scan, our floorplan and scan check and its runs on bad input, and `signoff run --early` on the stitched database |
| `make synth floorplan pdn place scan` | the flow stage by stage into build/makalu/ |
| `make cts route eco finish` | clock trees, routing, two rounds of post-route repair on extracted wires, GDS with seal ring and fill |
| `make signoff` | every stage from a clean checkout, the views, then the sign-off command and our own final checks |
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
