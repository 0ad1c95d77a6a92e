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

**The chip is not signed off.** The last whole sign-off run, `make signoff`
from a clean checkout of commit 66a5d8e, ended SIGNOFF OPEN with 28 checks
passed, DRC with seal ring and fill among them. Two items stay open, both
in signoff/pending: the routing check's count of the bond pads, a fault of
the check, and the control mutants (runs/final-1760.rst).

The chip is one flat level, makalu, so its timing is the flat timing.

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
| power of the workload (typical corner) | | 49.6 mW | recorded |
| static IR drop at 1.25 x full load | 1.6% at full load | 0.70% | met |
| supply current density at 1.25 x full load | under 70% of DC limit | 30.3% worst (TopVia1 on VSS) | met |
| slew, load and fanout | every pin | 0 pins over (the check's 2 failing items were pending rows with nothing under them) | met |
| antennas | none | 0 nets | met |
| LVS | clean | 24 of 24 items | met |
| DRC with seal ring and fill | clean | 0 markers, density included | met |
| final netlist against the RTL | equal | rtl 7 of 7, equiv 6 of 6 | met |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 13 of 20 in control | open |
| coverage | 90% of lines and branches | 97.8% of lines, 95.4% of branches | met |
| CI (`.ci/run`, empty HOME) | under 180 minutes | passed at 722c462 in 29 minutes, beside a flow run | met |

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
- Mutants in control logic: 13 of 20 caught; the survivors change nothing
  that the pins can show under the specified inputs (doc/testplan.rst).
- Header bin and offset of a frame claimed by the previous frame's last
  detections (design review R19).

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
