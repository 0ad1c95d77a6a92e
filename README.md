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

**The chip is not signed off.** The whole sign-off run on the final database
ended SIGNOFF FAIL with 23 checks passed and mutants, routing, antenna, drc,
slack, electrical and record failed. That run started before signoff/pending
was written; every item that failed is listed there now with its figure.

## Targets and results

Figures come from the flow and sign-off run of commit ee43f68 (RTL of commit
44cd60c), `make finish THREADS=8` then `signoff run signoff/makalu.toml -j 6`,
unless a row names another run.

| target | limit | measured | state |
|---|---|---|---|
| setup, slow corner, every mode | 0 ns slack at 8.695 ns | -0.342 ns, 27 endpoints (demodulator scan to candidate pointer) | open |
| hold, every mode and corner | 0 ns slack | -0.104 ns fast, 24 endpoints (SRAM data inputs) | open |
| longest correlator sweep | 575 cycles | 553 cycles | met |
| frames lost in the workload | 0 | 0 of 8 | met |
| BIST, one March C- pass over six macros | 50,000 cycles | 5,125 cycles | met |
| logic cells | 62,000 (sign-off ceiling) | 34,941 at synthesis | met |
| utilization at placement, cells and macros over core less keep-out | 52% | 52.1% at a 1,715 um core | met |
| utilization on the routed database | 52% | 55.1%; a 1,763 um core gives 52% | open |
| scan chains within 5% of the mean | 5% | 8 chains of 700 to 701 flops | met |
| lockup latch where a chain changes clock tree | every change | 1 latch, 1 change | met |
| scan shift through every chain, final netlist | all chains | 8 of 8 | met |
| BIST through the TAP, final netlist | pass, and fail on a planted fault | pass; the planted fault found at its macro and address | met |
| no control output unknown after reset (four-state) | 0 | 0 of 28 on RTL and final netlist | met |
| hold buffers | under 8% of cell area | 1.24% | met |
| gate-level runs of the bench, synthesized and final netlists | pass | 20 of 20 items | met |
| power of the workload (typical corner) | | 49.2 mW | recorded |
| static IR drop at 1.25 x full load | 1.6% at full load | 0.63% on VDD, 0.68% on VSS | met |
| supply current density at 1.25 x full load | under 70% of DC limit | 24.9% worst (TopVia1 on VSS) | met |
| antennas | none | 2 nets (ratio 237.5 and 201.9 of 200) | open |
| LVS | clean | 25 of 25 items | met |
| DRC with seal ring and fill | clean | 16 markers (TV2.a, TV2.b) at the core ring's corners; every other rule clean, density included | open |
| final netlist against the RTL | equal | rtl 7 of 7, equiv 6 of 6 | met |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 13 of 20 in control (`make bench` at 44cd60c) | open |
| coverage | 90% of lines and branches | 97.8% of lines, 95.2% of branches | met |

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
  stitching, clock trees, routing and the own checks (doc/checks.rst).

Open, each in signoff/pending with its figure:

- Setup at the slow corner misses by 0.342 ns on the demodulator's scan
  (the overrun test added after the freeze lengthened it), and hold by up to
  0.104 ns at SRAM data inputs. No ECO stage has been run yet.
- Two antenna nets, slew on some history BIST data pins and the load on two
  ring DOUT pins, and 16 TopVia2 markers in the main DRC deck.
- The ports are the bond pads, which lie on TopMetal2, so the routing check
  counts 32 signal nets above Metal5.
- Mutants in control logic: 13 of 20 caught; the survivors change nothing
  that the pins can show under the specified inputs (doc/testplan.rst).
- Utilization on the routed database is 55.1%: repair and the clock trees
  add 14% of cell area after placement, so the next run takes a 1,763 um
  core.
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
