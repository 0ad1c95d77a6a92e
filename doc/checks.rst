Own checks
==========

makalu-wmrx is signed off by the sign-off command together with a few
scripts of our own, which judge the specification's targets that the command
does not measure: the march BIST read through the TAP, known controls after
rst_n, supply current density, the area of hold buffers, and the floorplan
and scan targets, and one property of the scheduler that stands in for the
sign-off mutant check where its prover stops (test plan, Mutant survivors).
The first four run from make (flow/checks.mk) and write their logs to
build/makalu/checks/, and check-alternate runs in ``make test`` and writes
to build/formal/. A
check fails when its input is missing, when a tool crashes or times out, or
when a line it needs cannot be read. None of them builds its own input.

===============  ==================================  =================================================
make target      runs on                             passes when
===============  ==================================  =================================================
bist-sim         CHECK_NETLIST (build/makalu/        the production BIST sequence gives a clean pass
                 8_final.v, else 5_scan.v)           of 5,125 cycles, and a stuck bit planted in each
                                                     macro type is reported in exactly its macro and
                                                     at its address
reset-xcheck     design.json's RTL, and              every output of the domains that rst_n resets
                 CHECK_NETLIST                       and 17 memory controls are 0 or 1 in each of
                                                     256 clk cycles after rst_n alone, and tdo after
                                                     trst_n, the TAP's own reset
current-density  SIGNOFF_IR (the ir folder of a      every supply segment and via stays at or below
                 whole sign-off run) and CHECK_ODB   70% of its DC limit at 1.25 times the run's
                                                     current
hold-buffers     CHECK_ODB (build/makalu/            hold buffers take less than 8% of the
                 8_final.odb)                        standard-cell area
check-alternate  rtl/scheduler.sv with               Yosys proves by induction that a context holds
                 tests/formal/alternate_invariant.sv an alternate bin only while it is valid, and
                                                     that a claim never meets a held alternate
                                                     without a release in the same cycle
===============  ==================================  =================================================

``make checks`` runs all four and ``make checks-bad`` runs each on the bad
input listed below, where it must fail for the stated reason.

BIST through the TAP
--------------------

scripts/bist_sim.py compiles tests/bist/bist_tb.sv with the netlist in
Icarus, using the kit's cell, pad and SRAM models (the SRAMs with
FUNCTIONAL). Every flop and latch output of the cell models gets 50 ps, as in
the scan shift simulation, so that a flop behind a clock gate never samples
its neighbour's new value. The bench runs clk at 115 MHz and tck at 10 MHz
and follows the BIST sequence of the production test note (Production test,
BIST, Sequence) step by step. The script reads the tck count of every step
from that table, passes the wait of step 6 to the bench and fails when the
bench took another count in any step.

Six runs are made, two at a time:

- the sequence as written on the netlist,
- the same with trst_n, and then with rst_n, pulsed 200 tck into the wait,
- three copies of the netlist, each with one macro instance on a copy of the
  kit's model that keeps one bit stuck on every write to one word: history
  word 300 bit 17 at 1 (1P 512x64), context word 41 bit 50 at 0 (1P 64x64)
  and queue1 word 450 bit 9 at 0 (2P 512x32). History shares its type with
  ring0 and ring1, so the run also shows that the flag and address belong
  to the right instance.

Pass rule:

- IDCODE reads the release's value (0x65742001 for 4.1, 0x55742001 for
  4.0, 0x45742001 for 3.0, 0x35742001 for 2.0, 0x25742001 for 1.1 and 0x15742001 for 1.0),
  given by ``--idcode``,
  and both instruction scans capture 0001.
- status, irq and spi_miso are 0 at the status read.
- Clean and trst_n runs: done set, running clear, no fail flag, every
  address field 0 and 5,125 cycles, below the limit of 50,000.
- rst_n run: BIST_STATUS reads all zeros.
- Planted runs: as the clean run, except that exactly the planted macro's
  flag is set and its first failing address is the planted word.

Bad inputs, in ``make bist-sim-bad``:

- address bit 8 of ring1's march port tied low. The clean run reports ring1
  failing at word 256, where the upper half first reads the lower half.
- the context macro's compare flop (u_core.u_mbist.mismatch[3]) with its D
  input tied low. The clean run passes and the planted context run fails
  with no flag set.
- a copy of the production test note whose step 1 takes 5 tck. Every run
  fails on the tck count.
- a missing netlist.

Reset with unknown start
------------------------

scripts/reset_xcheck.py runs tests/reset/reset_tb.sv in four states, once on
design.json's files and once on the netlist. Every input is driven to a
known value, test_mode and scan_en are 0, spi_cs_n is high, trst_n is held
high throughout and rst_n is pulsed low for 1 us. tck runs with TMS high,
which brings the TAP to Test-Logic-Reset without trst_n in silicon and in the
RTL. Flops and memories start unknown.

From the 8th clk cycle after rst_n rises, and for 256 cycles, these must be 0
or 1 at every falling edge of clk:

- the outputs spi_miso, irq, status[7:0] and tdo,
- the BIST ownership flop (u_core.bist_own, its Q pin in a netlist),
- A_MEN and A_BIST_EN of every macro, and B_MEN and B_BIST_EN of the two
  queue macros.

Note that the RTL run is optimistic, because an if on an unknown condition
takes its else branch, so the netlist run is the one that decides.

Two rewrites are made at run time for Icarus. The RTL top declares its
outputs as variables, which Icarus will not join to the inout pad pin of the
kit's output pads, so a copy of the pad models gives those pads an output pin.
Icarus also rejects the part-select ``ctx_start[k][9:0]`` in the demodulator,
so the simulated copy takes the equal cast ``10'(ctx_start[k])``.

Bad input: a copy of rtl/mbist.sv whose reset branch no longer clears
bist_own. The RTL run reports u_core.bist_own unknown and fails.

Current density
---------------

scripts/current_density.py runs in ``openroad -python``. It reads
NET.current.csv of VDD and VSS from the ir folder of a whole sign-off run
(one line for each resistor of the grid solve, in amperes), the DC current
density of every layer from the technology LEF, and the database that the run
judged. The CSV gives no widths, so the database gives them:

- A wire segment is judged at the narrower of its two ends, each end taking
  the widest drawn supply shape that holds it. The limit is the layer's
  value in mA per um of width.
- A via is judged over the cuts of the drawn via nearest its nodes, within
  5 um, because the solver puts a via's nodes on the nearest nodes of its two
  layers. The LEF values of the cut layers (0.4 mA for Via1 to Via4, 1.4 for
  TopVia1, 10 for TopVia2) are taken per cut. Read per square micron of cut,
  Via1 would carry 0.014 mA, a tenth of a minimum Metal1 wire.
- Segments that lie only on a cell's, pad's or macro's own pins are left to
  that cell and counted in a note. A segment on no shape at all is judged at
  the layer's minimum width, and a via that is not found as one cut.

Each current is multiplied by 1.25 and the check fails if any segment or via
is above 70% of its limit. It prints the worst ratio of each layer and where
it lies. A LEF layer given as a table, not one value, stops the check.

Bad inputs: a copy of VDD.current.csv with one Metal1 segment at 1 A, which
fails with that segment as the worst of Metal1, and a copy of VSS.current.csv
with one field missing from line 3, which fails as unreadable. A missing ir
folder also fails. On the trial currents below, which pass at ``--scale 0.2``,
the 1 A copy fails at that scale on exactly one segment.

Hold buffers
------------

scripts/hold_buffers.py runs in ``openroad -python``. repair_timing names
every buffer that it inserts for hold holdN, at clock tree synthesis and
again after global routing, so the script sums the area of instances named
holdN over the standard-cell area (core cells less fill, decap and antenna
diodes, as the flow's own report counts it). A database with no clock tree
buffer (clkbuf_*) fails, since hold repair cannot have run on it and a share
of 0 would prove nothing.

Bad inputs: the routed database with ``--limit 0.5``, which fails on its
measured share, and the stitched database from before clock tree synthesis,
which fails as having no clock tree.

Alternate bins
--------------

``make check-alternate`` writes a Yosys script into build/formal/ that reads
the scheduler under tests/formal/alternate_invariant.sv, which leaves every
input free and asserts three properties in every cycle out of reset: a
context that holds an alternate bin is valid, no claim meets a held
alternate without a release in the same cycle, and no context is claimed
and given an alternate in the same cycle. ``sat -tempinduct -verify`` proves
them by induction from the reset state, and the target passes only on the
log's "Induction step proven: SUCCESS" line. The first property is
inductive alone: an alternate is set only on a live context, and a release
clears it. The second follows from it, since a claim takes only a free
context, and the third holds because an alternate is kept only while no
context is free. Together they show that the claim's term in the clear of
the alternate (mutant 30 of the sign-off draw, for context 2) cannot change
any output.

Bad input, in ``make check-alternate-bad``: a copy of rtl/scheduler.sv whose
release keeps the alternate, and one that keeps a free context as an
alternate, on each of which the proof must fail ("proof did fail"). Both
targets run in ``make test``.

Floorplan and scan
------------------

scripts/check_floorplan.py runs in ``openroad -python`` on the placed
database (``make check-floorplan``), on the stitched database in CI (``make
check-scan``) and on the final database in ``make final-checks``. It holds both the database and the flow's settings
(flow/makalu/setup.tcl) to targets that the script keeps itself, and an item
fails when either one misses its target. A setup.tcl that moved the
keep-out or the utilization target would build a database that agrees with
it, so the settings are compared on their own.

===============  ===============================================================
item             passes when
===============  ===============================================================
utilization      standard cells (no fill or decap) and macros over the core less
                 the keep-out are within 52 +- 3%, and target_utilization is 52
keep-out         the 250 x 250 um square at the core's northeast corner has a
                 hard placement blockage and an obstruction on each of Metal1 to
                 Metal5, holds no instance, row, supply shape or routed signal
                 wire of those layers, and keepout_edge is 250
pads             every signal pad is on its side of the inherited pinout, with
                 16 pads a side and core VDD pads two north, two south, one
                 east and one west
macros           each of the six macros is fixed, on grid, in its orientation
                 and on its edge, with the halo of macro_halo, clear of the
                 keep-out and of the other macros, and the ring and queue
                 channels are 72 and 60 um
chains           eight chains run from sample_data[k] to status[k] through
                 test_ctrl, within 5% of their mean length, with every flop but
                 the TAP's on exactly one
chain order      each chain's flops of its first clock tree lie in their own
                 band, the bands rising from south to north
scan enable      scan_en drives SCE of every chain flop and scan clock gate
lockup latches   every change of clock tree passes one latch, with RESET_B tied
                 high, open while the launching clock is low, and each other
                 clock tree sits at one chain's tail
chain ends       no chain ends on a synchronizer's first stage
layers           signal_layers is Metal1-Metal5, the database routes signals on
                 Metal1 to Metal5, and no routed signal wire lies above
===============  ===============================================================

Before scan stitching (``--stage pre-scan``) the chains item accepts a
database with no chain, and the other chain items are left out. The utilization tolerance can be widened with
``--tolerance``.

Bad inputs, in ``make check-bad`` on the stitched database, each a separate
run that must fail in the item named:

- a copy of setup.tcl with signal_layers Metal1-TopMetal1 (layers),
- a copy with keepout_edge 200.0 (keep-out),
- a copy with target_utilization 45.0 (utilization),
- a missing database.

``make check-keepout-bad``, part of ``make final-checks``, plants a Metal3
wire in the keep-out of a copy of the final database, which must fail.

Release 1.1
-----------

``make eco-final-checks`` runs the same checks on release 1.1's final
netlist and database in build/makalu_1p1/, with its IDCODE, the patched
RTL's design description for the four-state run, and the current files of
its own sign-off run. Before them, ``make eco-patch-bad`` runs the ECO's
patch script (scripts/eco_patch.py) on 2,048 patterns a seed, where it
reuses nets that differ on rare patterns, and passes only if the script's
second-seed simulation of the patched netlist stops it with "loads still
differ after the patch". The patch is proved by the sign-off command's
equivalence check, not by that simulation. After them, ``make
eco-antenna-strict`` runs the stricter antenna deck (the kit's deck in a
run-time copy that counts only diodes over 0.16 um2) on release 1.1's GDS,
and fails when a gate is over a ratio of 220.

``make antenna-strict`` runs the same stricter deck on the final GDS, with
seal ring and fill, and fails when a gate is over a ratio of 220; it lists
every gate over 200. It is outside sign-off and CI. It failed on release
4.1's layout, then read before seal ring and fill (4 gates over 220).

``make antenna-pins``, after ``make antenna-strict`` on release 1.0, names
the SRAM pin behind each gate that the stricter run lists over 200, and
fails unless those pins are release 1.1's diode list in
flow/makalu/eco_1p1.tcl. scripts/antenna_trace.py traces each gate's net in
the GDS from poly up to Metal2 in a window of 500 um and prints the net's
Metal2 on the macro's pin strip; scripts/pin_at.py names the pin there from
the final database. The comparison was seen to fail on the first diode list,
which differs in four pins.

Results
-------

``make signoff`` runs every check above after the sign-off command, on the
final netlist and database of the same run, and the run's record in runs/
gives the results. An early finding of the four-state check, a TAP that
powers up in an update state with trst_n high and starts a march after
rst_n, was fixed in the RTL: rst_n now returns the TAP's instruction to
IDCODE and ends a start request (Interface, Resets).
