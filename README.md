# makalu-wmrx

makalu-wmrx is a Wireless M-Bus collector receiver for the C and T modes, a
whole chip in IHP SG13G2. It takes 8-bit I and Q words from an external
sub-GHz transceiver, searches 24 frequency-offset bins for the header of
both modes, demodulates up to eight frames from a 5 ms capture ring, checks
every block CRC and queues finished frames for a host on SPI. It runs at
115 MHz with about 35,000 logic cells and six SRAM macros in a 64-pad ring,
and is tested by full scan and a march BIST behind JTAG.

![layout after placement and scan stitching](doc/layout.png)

The picture is the placed and stitched chip (`make picture`, from the
database of the run named below): ring banks on the west, history south,
context north, queue banks east, and the keep-out in the northeast corner.

## Targets and results

Figures are from commit FIGURES_COMMIT unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns | MEASURED_CLOCK | |
| longest correlator sweep | 575 cycles | 553 cycles | bench, workload |
| frames lost in the workload | 0 | 0 of 8 | bench, workload |
| BIST, one March C- pass over six macros | 50,000 cycles | 5,125 cycles | bench, bist |
| logic cells | 62,000 (sign-off ceiling) | 34,914 at synthesis | `make synth` |
| utilization, cells and macros over core less keep-out | 52% | 52.4% at a 1,715 um core edge | `make check-scan` |
| scan chains within 5% of the mean | 5% | 698 to 699 flops, 8 chains | `make check-scan` |
| lockup latches where a chain changes clock tree | every change | 1 | `make check-scan` |
| hold buffers | under 8% of cell area | OPEN | |
| static IR drop at 1.25 x full load | 2% a rail | OPEN | |
| supply current density | under 70% of DC limit | OPEN | |
| DRC, LVS, antenna with seal ring and fill | clean | OPEN | |

## What is closed and what is open

Closed:

- Specification (doc/plan.rst with the unit notes, doc/interface.rst), the
  design review table (doc/design_review.rst), the reference model
  (model/receiver.py) and the Murphi models (make model).
- The whole RTL at full size, LANES = 6 (doc/plan.rst, Sizes; runs/lanes.rst).
- The testbench: ten runs, all passing on the RTL in about 31 s
  (`signoff run ... --only lock,design,bench`: no failing item).
- The flow from synthesis through placement and scan stitching, with setup
  met at placement.

Open: see signoff/pending, which lists every sign-off item that is not met
with its figure and cause.

## Use

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`,
the OpenROAD flow scripts' IHP platform in `$FLOW_HOME` (for the kit's views
as the flow reads them), and the `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS from it counts as signed off. rumur runs the
Murphi models outside CI.

| command | what it does |
|---|---|
| `make test` | the CI test: model self tests, the sign-off bench, the flow through placement and scan, our floorplan and scan check (and its run on a bad input), and `signoff run --early` on the stitched database |
| `make synth floorplan pdn place scan` | the flow stage by stage into build/makalu/ |
| `make cts route finish` | clock trees, routing, GDS with seal ring and fill |
| `make signoff` | every stage from a clean checkout, then the sign-off command and our own checks |
| `make views` | hand-off views: GDS, LEF, Liberty a corner, netlist, SPEF, SDC |
| `make model` | the Murphi models |
| `make cases` | regenerate the test inputs in tests/cases/ |

runs/ has the table of runs (runs/runs.csv) and a short record of each run
that decided something.
