# makalu-wmrx

makalu-wmrx is a Wireless M-Bus collector receiver for the C and T modes, a
whole chip in IHP SG13G2. It takes 8-bit I and Q words from an external
sub-GHz transceiver, searches 24 frequency-offset bins for the header of
both modes, demodulates up to eight frames from a 5 ms capture ring, checks
every block CRC and queues finished frames for a host on SPI. It runs at
115 MHz with about 35,000 logic cells and six SRAM macros in a 64-pad ring,
and is tested by full scan and a march BIST behind JTAG.

![layout of the routed chip](doc/layout.png)

The picture is the routed chip from the run below (`make picture`): ring
banks on the west, history south, context north, queue banks east, and the
keep-out for the process monitor in the northeast corner of the core.

**The chip is not signed off.** The closing run of this change set, `make
signoff THREADS=8` from a clean clone of commit 530a0a2 (runs/runs.csv row
clean-530a0a2), was still in its sign-off step when these notes landed.
By then 23 checks had passed, among them bench, gatesim, coverage, equiv,
rtl, crossings, lvs, antenna, electrical, grid, power, ir and rebuilt (the
committed chain order equals the one written from the final database).
slack failed at two endpoints, each by less than 0.03 ns:

- setup -0.021 ns at slow in func, capture and bist, from
  u_demodulator.u_datapath.c3_valid to commit_header0[22];
- hold -0.025 ns at fast in func, shift and capture, from ring_wr_data[52]
  to ring1 A_DIN[52].

The post-route repair (flow/makalu/eco.tcl, now a stage of its own) judged
both on wires extracted before it rerouted 300 nets. A second repair round
on the re-extracted ECO database read the same two misses (-0.021 and
-0.025 ns, equal to sign-off) and added four cells, but that trial stopped
before its result was extracted, so the fix is not shown yet. Both misses
stand in signoff/pending. routing top_layer (a fault of the check: the 32
bond-pad ports on TopMetal2, no routed signal wire above Metal5), the
control mutants (13 of 20) and record are open there too. DRC, mutants and
our own final checks of that run had not finished. The table below still
gives the last complete run (commit 66a5d8e) unless a row says otherwise.

## Targets and results

Figures come from that run (commit 66a5d8e, `make signoff THREADS=8`),
unless a row names another run.

| target | limit | measured | state |
|---|---|---|---|
| setup, slow corner, every mode | 0 ns slack at 8.695 ns | +0.181 ns | met |
| hold, every mode and corner | 0 ns slack | +0.041 ns (fast) | met |
| longest correlator sweep | 575 cycles | 553 cycles | met |
| frames lost in the workload | 0 | 0 of 8 | met |
| BIST, one March C- pass over six macros | 50,000 cycles | 5,125 cycles | met |
| logic cells | 62,000 (sign-off ceiling) | 34,877 | met |
| utilization, cells and macros over core less keep-out | 52 +- 3% | 52.5% on the routed database (49.4% at placement in the CI run of 722c462) | met |
| die | | 2,460 um square (6,051,600 um2), core 1,759.68 x 1,757.70 um | |
| scan chains within 5% of the mean | 5% | 8 chains of 700 to 701 flops | met |
| lockup latch where a chain changes clock tree | every change | 1 latch, 1 change | met |
| scan shift through every chain, final netlist | all chains | 8 of 8 | met |
| BIST through the TAP, final netlist | pass, and fail on a planted fault | pass; the planted fault found at its macro and address | met |
| no control output unknown after reset (four-state) | 0 | 0 of 28 on RTL and final netlist | met |
| hold buffers | under 8% of cell area | 1.64% | met |
| gate-level runs of the bench, synthesized and final netlists | pass | 20 of 20 items | met |
| power of the workload (typical corner) | | 52.0 mW over the full-load phase, all eight contexts busy (run clean-530a0a2); 49.6 mW over the whole earlier workload | recorded |
| static IR drop at 1.25 x full load | 1.6% at full load | 0.70% | met |
| supply current density at 1.25 x full load | under 70% of DC limit | 30.3% worst (TopVia1 on VSS) | met |
| slew, load and fanout | every pin | 0 pins over (the check's 2 failing items were pending rows with nothing under them) | met |
| antennas | none | 0 nets | met |
| LVS | clean | 24 of 24 items | met |
| DRC with seal ring and fill | clean | 0 markers, density included | met |
| final netlist against the RTL | equal | rtl 7 of 7, equiv 6 of 6 | met |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 13 of 20 in control | open |
| coverage | 90% of lines and branches | 97.8% of lines, 95.4% of branches | met |
| CI (`.ci/run`, empty HOME) | 20 minutes aimed, 180 limit | passed at 530a0a2 in 1,034 s (17.2 minutes), beside a flow run of 8 threads | met |

## What is closed and what is open

Closed:

- Specification: doc/plan.rst with the unit notes, doc/interface.rst, the
  review table doc/design_review.rst (R1 to R19), the overlap note
  doc/overlap.rst and the constraints note doc/constraints.rst.
- The reference model (model/receiver.py, `make check-model`) and the Murphi
  models of the replay and the claim pipeline (`make model`), which found
  two faults that the RTL then fixed.
- The whole RTL at full size, LANES = 6 (runs/lanes.rst). RTL freeze at
  commit 27cbd5f, with one change since for a failing bench check
  (doc/plan.rst, RTL freeze).
- The testbench: ten runs, all passing on the RTL (`make bench`).
- The flow from synthesis to a GDS with seal ring and fill, with scan
  stitching, clock trees, routing, post-route repair on extracted wires and
  the own checks (doc/checks.rst). Timing in every mode and corner,
  antennas, slew and load, LVS, IR drop and utilization are met.

Open, each in signoff/pending with its figure:

- The ports are the bond pads, which lie on TopMetal2, so the routing check
  counts 32 signal nets above Metal5. This is a fault of the check, still
  seen with signoff 1.6d. Our floorplan check's layer test shows no routed
  signal wire above Metal5.
- Mutants in control logic: 13 of 20 caught. doc/testplan.rst gives each of
  the seven survivors its argument (six equivalent at the pins, one a
  single clk cycle at the march start).
- Setup and hold at one endpoint each in the run of 530a0a2 (above).
- Not yet done: the release run (`signoff run --release`), the clock-tree
  table of the closing run, and a CI time measured on a quiet machine.

## Use

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`,
the OpenROAD flow scripts' IHP platform in `$FLOW_HOME` (for the kit's views
as the flow reads them), and the `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS from it counts as signed off. rumur runs the
Murphi models outside CI.

| command | what it does |
|---|---|
| `make test` | the CI test: model self tests, the sign-off bench, the flow through placement and scan, our floorplan and scan check and its runs on bad input, and `signoff run --early` on the stitched database |
| `make synth floorplan pdn place scan` | the flow stage by stage into build/makalu/ |
| `make cts route finish` | clock trees, routing, GDS with seal ring and fill |
| `make signoff` | every stage from a clean checkout, then the sign-off command and our own checks |
| `make views` | hand-off views: GDS, LEF, Liberty a corner, netlist, SPEF, SDC |
| `make model` | the Murphi models |
| `make cases` | regenerate the test inputs in tests/cases/ |

runs/ has the table of runs (runs/runs.csv) and a short record of each run
that decided something. The chain order for the test engineer is written
by `make scan` to build/makalu/scan_chains.txt.
