Integration
===========

makalu-wmrx is a whole chip in IHP SG13G2: a 2,508 um square die with a
ring of 64 pads, 16 on each side, around a 1,808 um core. It needs a 1.2 V
core supply, a 3.3 V I/O supply, a 115 MHz clock and a reset, and it talks
to a transceiver on the sample bus, to a host on SPI and to a tester on JTAG.
What is seen at the pins and in the registers is specified in the interface
note (Interface), and is not repeated here.

Figures marked with a run come from that run. Figures without one are the
specification's or the kit's.

Die and pads
------------

In run clean-82c45f4 the die is 2,508 x 2,508 um with the kit's seal ring
inside its edge, and the core is 1,807.68 x 1,806.84 um with its southwest
corner at (350.40, 351.54). Every pad has a 70 x 70 um bond pad on TopMetal2
whose centre lies 105 um from the die edge, and the pads are 114 um apart.
The pad cells are the kit's I/O cells, with a corner cell at each corner and
I/O fillers between pads.

Positions count from the south on the west and east sides and from the west
on the north and south sides. Coordinates are die coordinates with the origin
at the southwest corner. The table is the pad list that ``make views`` writes
(makalu_pads.csv), read from the final database of run clean-82c45f4.

=====  ========  ====================  ===================  ==============  =========
side   position  bond pad centre (um)  pad cell             signal          direction
=====  ========  ====================  ===================  ==============  =========
west   1         105, 394              sg13g2_IOPadIOVdd    IOVDD           supply
west   2         105, 508              sg13g2_IOPadIOVss    IOVSS           supply
west   3         105, 622              sg13g2_IOPadVdd      VDD             supply
west   4         105, 736              sg13g2_IOPadIn       sample_data[0]  in
west   5         105, 850              sg13g2_IOPadIn       sample_data[1]  in
west   6         105, 964              sg13g2_IOPadIn       sample_data[2]  in
west   7         105, 1078             sg13g2_IOPadIn       sample_data[3]  in
west   8         105, 1192             sg13g2_IOPadIn       sample_data[4]  in
west   9         105, 1306             sg13g2_IOPadIn       sample_data[5]  in
west   10        105, 1420             sg13g2_IOPadIn       sample_data[6]  in
west   11        105, 1534             sg13g2_IOPadIn       sample_data[7]  in
west   12        105, 1648             sg13g2_IOPadIn       sample_strobe   in
west   13        105, 1762             sg13g2_IOPadIn       sample_iq       in
west   14        105, 1876             sg13g2_IOPadVss      VSS             supply
west   15        105, 1990             sg13g2_IOPadIOVdd    IOVDD           supply
west   16        105, 2104             sg13g2_IOPadIOVss    IOVSS           supply
south  1         394, 105              sg13g2_IOPadIOVdd    IOVDD           supply
south  2         508, 105              sg13g2_IOPadIOVss    IOVSS           supply
south  3         622, 105              sg13g2_IOPadVdd      VDD             supply
south  4         736, 105              sg13g2_IOPadVss      VSS             supply
south  5         850, 105              sg13g2_IOPadIOVdd    IOVDD           supply
south  6         964, 105              sg13g2_IOPadIOVss    IOVSS           supply
south  7         1078, 105             sg13g2_IOPadVdd      VDD             supply
south  8         1192, 105             sg13g2_IOPadVss      VSS             supply
south  9         1306, 105             sg13g2_IOPadIOVdd    IOVDD           supply
south  10        1420, 105             sg13g2_IOPadIOVss    IOVSS           supply
south  11        1534, 105             sg13g2_IOPadIOVdd    IOVDD           supply
south  12        1648, 105             sg13g2_IOPadIOVss    IOVSS           supply
south  13        1762, 105             sg13g2_IOPadIn       clk             in
south  14        1876, 105             sg13g2_IOPadIn       rst_n           in
south  15        1990, 105             sg13g2_IOPadIOVdd    IOVDD           supply
south  16        2104, 105             sg13g2_IOPadIOVss    IOVSS           supply
east   1         2403, 394             sg13g2_IOPadOut16mA  status[0]       out
east   2         2403, 508             sg13g2_IOPadOut16mA  status[1]       out
east   3         2403, 622             sg13g2_IOPadIOVdd    IOVDD           supply
east   4         2403, 736             sg13g2_IOPadOut16mA  status[2]       out
east   5         2403, 850             sg13g2_IOPadOut16mA  status[3]       out
east   6         2403, 964             sg13g2_IOPadIn       spi_sclk        in
east   7         2403, 1078            sg13g2_IOPadIn       spi_cs_n        in
east   8         2403, 1192            sg13g2_IOPadIn       spi_mosi        in
east   9         2403, 1306            sg13g2_IOPadVdd      VDD             supply
east   10        2403, 1420            sg13g2_IOPadOut16mA  spi_miso        out
east   11        2403, 1534            sg13g2_IOPadOut16mA  irq             out
east   12        2403, 1648            sg13g2_IOPadOut16mA  status[4]       out
east   13        2403, 1762            sg13g2_IOPadOut16mA  status[5]       out
east   14        2403, 1876            sg13g2_IOPadVss      VSS             supply
east   15        2403, 1990            sg13g2_IOPadOut16mA  status[6]       out
east   16        2403, 2104            sg13g2_IOPadOut16mA  status[7]       out
north  1         394, 2403             sg13g2_IOPadIOVdd    IOVDD           supply
north  2         508, 2403             sg13g2_IOPadIn       tck             in
north  3         622, 2403             sg13g2_IOPadIOVss    IOVSS           supply
north  4         736, 2403             sg13g2_IOPadIn       tms             in
north  5         850, 2403             sg13g2_IOPadVdd      VDD             supply
north  6         964, 2403             sg13g2_IOPadIn       tdi             in
north  7         1078, 2403            sg13g2_IOPadVss      VSS             supply
north  8         1192, 2403            sg13g2_IOPadOut16mA  tdo             out
north  9         1306, 2403            sg13g2_IOPadIOVdd    IOVDD           supply
north  10        1420, 2403            sg13g2_IOPadIOVss    IOVSS           supply
north  11        1534, 2403            sg13g2_IOPadIn       trst_n          in
north  12        1648, 2403            sg13g2_IOPadVdd      VDD             supply
north  13        1762, 2403            sg13g2_IOPadIn       test_mode       in
north  14        1876, 2403            sg13g2_IOPadVss      VSS             supply
north  15        1990, 2403            sg13g2_IOPadIn       scan_en         in
north  16        2104, 2403            sg13g2_IOPadIOVss    IOVSS           supply
=====  ========  ====================  ===================  ==============  =========

Note that the east side has no IOVSS pad. Its ten output pads return their
current through the pad ring's IOVSS rail to the pads of the other sides.

Supplies
--------

========  =======  ======================  ==========================================
net       nominal  pads                    feeds
========  =======  ======================  ==========================================
VDD       1.2 V    6 (2 north, 2 south,    core logic, SRAMs, and the core side of
                   1 east, 1 west)         every pad cell
VSS       0 V      6, one beside each VDD  as VDD
IOVDD     3.3 V    10 (5 south, 2 west,    pad drivers and input stages
                   2 north, 1 east)
IOVSS     0 V      10 (5 south, 2 west,    as IOVDD
                   3 north)
========  =======  ======================  ==========================================

Timing holds from 1.08 V and 3.0 V at 125 C (slow corner) to 1.32 V and
3.6 V at -40 C (fast corner). The pad ring carries all four nets around the
die by abutment, and a TopMetal1 and TopMetal2 ring inside the pads joins the
six VDD/VSS pairs to the core grid.

Every core VDD and VSS pad must be bonded. The grid was judged for drop and
current density with all six pairs feeding it, and a missing pair moves the
current to its neighbours.

Power at full load, from the sign-off power and ir checks of release 4.3's
run (run clean-82c45f4 in runs/runs.csv):

================================================  ===========  ========================================
condition                                         figure       source
================================================  ===========  ========================================
workload bench, typical corner, functional mode   57.50 mW     sign-off power check, over the bench's
at 115 MHz, full-load phase (all eight                         full-load window (5.616 to 6.926 ms of
contexts busy)                                                 the run)
1.25 times full load, for the grid                71.9 mW      derived from the first line
core current, all on VDD at 1.2 V                 47.9 mA      derived, 8.0 mA a VDD pad
core current at 1.25 times                        59.9 mA      derived, 10.0 mA a VDD pad
static drop at full load                          VDD 0.63%,   sign-off ir check (limit 1.6%, the
                                                  VSS 0.72%    specification's 2% at 1.25 times full
                                                               load)
static drop at 1.25 times full load               VDD 0.79%,   derived: the static drop scales with
                                                  VSS 0.90%    the current
supply current density at 1.25 times              52.6% of     our current-density check (TopVia1 on
                                                  DC limit     VSS; VDD 24.7% on Metal1; limit 70%)
================================================  ===========  ========================================

The power figure is the sign-off total for the final netlist with its
parasitics, over the part of the workload bench in which all eight
contexts are busy (the bench prints the fewest busy contexts over that
window, 8). The check splits the total by group (clock tree 27.33 mW,
registers 22.68 mW, macros 4.07 mW, logic 3.39 mW, pads 0.04 mW) but not
by supply, so the currents take the whole figure on VDD and
are an upper bound for that net at that load. Power at lighter traffic, at the
slow and fast corners, in scan shift and during a march test has not been
measured.

The board load adds I/O power that the figure does not hold. With 10 pF on
each output at 3.3 V, spi_miso at 20 MHz with a bit pattern that toggles
every bit takes about 1.1 mW from IOVDD (C V^2 f at 10 MHz), and tdo at
10 MHz about 0.5 mW. irq and status are quasi-static. This is an estimate
from the load alone, not a run.

Board
-----

Every signal pad is a kit I/O cell with its pad side on IOVDD: inputs use
sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. The pads have no pull-up or
pull-down, so every input must be driven or tied on the board.

- test_mode and scan_en must be tied low in the application. The functional
  timing assumes both at 0.
- trst_n should be held low whenever JTAG is not in use, and pulsed low with
  rst_n at power-up. A TAP left in an unknown state cannot start a march
  (interface note, Resets), but only trst_n puts it in Test-Logic-Reset.
- spi_miso and tdo are push-pull outputs that drive 0 when idle. spi_miso is
  0 while spi_cs_n is high, so it cannot share a MISO line with other
  devices without an external buffer.

The timing assumes this board:

- Each input is driven like an sg13g2_buf_8 of the core library, clocks
  included. The input pad accepts edges up to 3.5 ns at its pin.
- Each output carries 10 pF. This lies beyond the output pad's own limits
  (2.1 pF and 1.2 ns) but within its delay tables, which reach 15 pF, so the
  sign-off configuration exempts the eleven output pad pins from those
  limits and holds them to the table range. A board that loads an output
  beyond 15 pF is outside what was timed.

Clock and reset
---------------

clk comes from a pad on the south side and must be a 115 MHz source (8.695 ns
period). The timing uses a 50% duty cycle and 0.26 ns of setup uncertainty
for jitter and margin together, with 5% early and late derates. spi_sclk (up
to 20 MHz) and tck (up to 10 MHz) are asynchronous to clk and to each other,
and need no phase relation.

- rst_n asserts asynchronously and is released through a two-stage
  synchronizer, so clk must run while rst_n rises. The clk domain leaves
  reset two clk edges after rst_n rises.
- After rst_n the chip detects no frame until 64 ticks (320 us) of samples
  have been written (interface note, Resets).
- spi_cs_n must stay high for at least 100 ns before the first transfer
  after rst_n, and for at least 50 ns between transfers.
- spi_cs_n must fall at least 25 ns before the first rising edge of spi_sclk.
- spi_sclk idles low.

Sample bus
----------

sample_data and sample_iq must be stable from 300 ns before to 300 ns after
each rising edge of sample_strobe. The strobe is high for at least 100 ns and
low for at least 100 ns, and words arrive at 1.6 Mwords/s within 100 ppm.
The strobe is synchronized on chip and the word is taken 3 to 4 clk cycles
after it rises, well inside the hold window. The timing bounds these inputs
like crossings and checks no setup or hold against clk, so the 300 ns window
is the whole requirement.

SPI and JTAG at the pins
------------------------

SPI is mode 0 as the interface note gives it (interface note, SPI): the chip
samples spi_mosi on the rising edge of spi_sclk and launches spi_miso on the
rising edge, and the host samples spi_miso on the next rising edge. TDO
changes on the falling edge of tck. The budgets below are the ones that the
chip is timed to, at the pins, with the board above.

=========  ================  ===========================================================
pin        reference edge    what the timing assumes at the pin
=========  ================  ===========================================================
spi_mosi   spi_sclk rising   changes no earlier than a rising edge and settles within
                             20 ns of it, which gives 30 ns of setup to the next edge at
                             20 MHz and 0 ns of hold
spi_miso   spi_sclk rising   the chip changes it no earlier than a rising edge and has it
                             valid within 25 ns, which leaves the host 25 ns of setup at
                             20 MHz
tdi, tms   tck rising        change no earlier than a rising edge and settle within 40 ns
                             of it, which gives 60 ns of setup at 10 MHz
tdo        tck falling       the chip has it valid within 10 ns of the falling edge, 40 ns
                             before the next rising edge
=========  ================  ===========================================================

What the chip itself needs is far less. On the final database of run
clean-82c45f4, in the functional mode with the board above, the pins came
out as follows (setup and clock-to-output at the slow corner, hold
and the earliest change at the fast corner, at the pins).

=========  ===================================================================
pin        measured
=========  ===================================================================
spi_mosi   2.0 ns of setup before the sampling edge, and a change up to
           0.16 ns before that edge is still taken correctly
tdi        3.0 ns of setup, and a change up to 0.47 ns before the edge
tms        2.9 ns of setup, and a change up to 0.45 ns before the edge
spi_miso   valid 6.9 ns after the rising edge, and unchanged until 2.1 ns
           after it
tdo        valid 7.3 ns after the falling edge, and unchanged until 2.3 ns
           after it
=========  ===================================================================

Note that a host which changes spi_mosi on the falling edge of a 20 MHz
spi_sclk gives 25 ns of setup, less than the 30 ns that was timed. With such
a host spi_sclk should run at 16.7 MHz or less, where half a period is at
least 30 ns.

irq and status have no budget. They are quasi-static and reach their pins
within one core period (8.695 ns) of the register that changes them.

Scan shift and capture use the same pins with their own budgets and are
specified in the interface note (Test mode) and in the constraints note
(Ports).

Firmware
--------

The register map, the SPI transfer format, the frame records and the BIST
procedure are specified in the interface note (Registers, SPI, Frame queue,
BIST procedure). A march test takes 5,125 clk cycles (44.6 us) and the
receiver loses its data for the time of the test and the 320 us refill after
the rst_n that ends it.

Release 4.1
-----------

Release 4.1 is a new layout from the RTL, with the rules of design review
R25. A T-mode frame whose own bins go quiet in a long preamble keeps its
context, a context claimed after a frame's sync word no longer takes the
frame, and off the nominal deviation bin and offset gave the carrier within
2.6 kHz in the reference model's run (interface note, Frame queue).
Firmware sees VERSION 0x06 and IDCODE 0x65742001. Pins, pads, die,
the pin map in every mode and the BIST procedure are those of release 1.0.
The placement, clock trees and scan chain order are new, and
doc/scan_chains.txt gives them. ``make finish views`` builds it into
build/makalu/.

Release 4.0
-----------

Release 4.0 was a new layout from the RTL, with the context rules of design
review R24. Frames are received at their own bins under full load, after a
frame cut short whatever bin the next frame's tone falls in, and after a
PAUSE. Firmware saw VERSION 0x05 and IDCODE 0x55742001. A T-mode frame
whose first byte after a sync word is no 3-of-6 code is no longer counted in
CRC_ERRORS, since the hunt goes on past such a sync word (interface note,
Registers). Pins, pads, die, the pin map in every mode and the BIST
procedure are those of release 1.0. Release 4.1 keeps its function and
rules except where R25 changes them.

Release 3.0
-----------

Release 3.0 was a new layout from the RTL, with the scheduler and
demodulator rules of design review R23 and a second-order timing loop.
Frames are received while every context is busy, after a frame cut short
and after a PAUSE, and T-mode frames up to 10% off the chip rate. Firmware
saw VERSION 0x04 and IDCODE 0x45742001. LOST can count while no frame is
lost, since a context may hunt a frame again at the bin of a lost detection
(interface note, Registers). Release 4.0 keeps its function and rules
except where R24 changes them.

Release 2.0
-----------

Release 2.0 was a new layout from the RTL, with release 1.1's function and
the scheduler and demodulator rules of design review R22: a frame is
demodulated at a bin of its own detections and queued once, whatever
detection claimed the context that finds its sync word. Firmware saw
VERSION 0x03, IDCODE 0x35742001, and more NO_SYNC counts, since a frame's
tones claim contexts of their own before its sync word (interface note,
Counters). Release 3.0 keeps its function and rules except where R23
changes them.

Releases 1.1 and 1.2 below are ECOs on release 1.0's database. Their
scripts, patches and sign-off configurations stay in the tree (eco/,
flow/eco.mk, flow/base.mk, flow/release_1p2.mk, flow/makalu/eco_1p1.tcl,
flow/makalu/base.tcl, flow/makalu/eco_1p2.tcl) but are outside the build
and CI, and they run at commit d7bffe1, whose RTL is release 1.0's.

Release 1.1
-----------

Release 1.1 differs from release 1.0 in three things that firmware and the
tester can see: LOSS no longer includes CRC_ERRORS, so irq with IRQ_LOSS set
rises only on LOST or OVERRUNS; VERSION reads 0x02; and IDCODE reads
0x25742001 (interface note, Registers and JTAG). Pins, pads, die, outline,
timing at the pins, scan chains and the BIST procedure are those of release
1.0, and firmware can tell the releases apart by VERSION.

The change is an ECO on release 1.0's final database: the changed logic
cones are placed in free sites, no released cell moves, and only the
touched nets are routed again. ``make eco-1p1`` writes release 1.1's final
database, GDS and views into build/makalu_1p1/ and build/makalu_1p1/views/,
with the same files as release 1.0's views below. Release 1.0 is still
built by ``make finish views`` into build/makalu/.

Release 1.1 also carries 11 antenna diodes (sg13g2_antennanp), one on the
net of each SRAM input whose gates the stricter antenna run of release 1.0
put over a ratio of 200; its stricter run lists no gate over 200.

Release 1.2 and the spare fabric
--------------------------------

Release 1.2 is the database meant for tape-out. It has release 1.1's
function (VERSION 0x02, IDCODE 0x25742001, LOSS without CRC_ERRORS) and
release 1.0's pins, pads, die, placement, clock trees, scan chains and BIST
procedure. Its base layers are those of the spare-cell base, which is
release 1.0's placement with a spare fabric and release 1.1's 11 SRAM-pin
diodes (and 6 more beside the ring banks) in free sites. Release 1.1's
change is carried in the metal layers only.

The fabric has 65 clusters on a regular grid of 7 columns and 10 rows over
the standard-cell area (pitch 181.2 x 175.8 um). Points inside the history
and context macros' halos hold none. Each cluster holds 13 spares and 5 tie
cells:

==================  =================
spare               in each cluster
==================  =================
sg13g2_inv_1        2
sg13g2_buf_2        1
sg13g2_nand2_1      2
sg13g2_nor2_1       2
sg13g2_nand3_1      1
sg13g2_a21oi_1      1
sg13g2_o21ai_1      1
sg13g2_a22oi_1      1
sg13g2_mux2_1       1
sg13g2_xor2_1       1
==================  =================

Spares are named ``spare_r<row>c<column>_<index>`` and their tie cells
``spare_r<row>c<column>_tie<index>`` (tie-low and tie-high in turn, 6 spare
inputs on each). A free spare has every input on a tie net and its output
open. Every logic cell has a whole cluster within 260 um, the distance at
which a fix's two rerouted nets still cost under 10% of the clock period
at the slow corner (run record of release 1.2). There is no spare flop, so
a fix that needs a new register is a base change.

A later metal-only fix goes the same way as release 1.2's:

1. Apply the RTL change to a copy and resynthesize it, as for release 1.1
   (eco/ and flow/eco.mk). The netlist is what the fix is proved against.
2. Write the edits, as in flow/makalu/eco_1p2_edits.txt: pins tied off,
   pins moved to nets that exist, and spares by type with their inputs.
   Prefer ties and existing nets, and only then spares.
3. scripts/eco_spare.py maps them onto the base: the nearest tie net of the
   level with room under the fanout limit of 8, and the nearest free spare
   of the type. It fails unless every register, macro and pad input then
   matches the resynthesized netlist on two seeds of random patterns.
4. flow/makalu/eco_1p2.tcl moves the pins, strips and reroutes only the
   touched nets, and repairs antennas by rerouting with jumpers, never with
   a diode. Fill stays in place.
5. Sign-off with base_layers kept, the check of the GDS's base layers
   against the base's (scripts/base_layers_xor.py), and the final checks.

``make base`` writes the base into build/makalu_base/, and ``make
release-1p2`` writes release 1.2's final database, GDS and views into
build/makalu_1p2/ and build/makalu_1p2/views/.

Process monitor keep-out
------------------------

The core's northeast corner is kept free for the process monitor that every
die of the line carries. In die coordinates the keep-out of run
clean-82c45f4 is the 250 x 250 um box from (1,908.08, 1,908.38) to
(2,158.08, 2,158.38). It holds no cell, no row and no wire or fill on Metal1
to Metal5, and it has a hard placement blockage and a routing obstruction on
each of those layers.

We checked the keep-out on the final database and GDS of run clean-82c45f4
in two ways:

- Our floorplan check (scripts/check_floorplan.py, its keep-out item) found
  the blockage and the five obstructions, and no instance, row, supply
  shape, routed signal segment or via of Metal1 to Metal5 in the box. It
  fails, as it must, on a copy of the database with a 50 um Metal3 wire
  planted across the box's centre (``make check-keepout-bad``).
- A KLayout query of the final GDS, with seal ring and fill, found no shape
  of Metal1 to Metal5, of Via1 to Via4, or of Activ or GatPoly in the box,
  drawn or fill. The same query on a box of the same size at the centre of
  the routed core of the streamed layout, from (1,129.24, 1,129.96) to
  (1,379.24, 1,379.96), finds shapes on each of Metal1 to Metal5 and Via1 to
  Via4, and on Activ and GatPoly.

What the box does hold is on the top metals: the core grid's 32 TopMetal1
and 32 TopMetal2 strap pieces and 25 TopVia2 cuts, and 340 TopMetal1 and
288 TopMetal2 fill shapes from the kit's top-metal fill, which is not told
of the keep-out. The monitor must sit under them, or the fill must be
cleared from the box when the monitor is placed. The NWell of the cells in
the rows west of the box reaches 0.16 um into it along its west edge, which
the monitor's own NWell spacing must allow for.

Hand-off views
--------------

``make views`` writes the hand-off views from the final database into
build/makalu/views/ (the make variable VIEWS_DIR), after ``make finish``.
Each corner and each mode is written in an OpenROAD session of its own.

==================================  ====================================================================
file                                contents
==================================  ====================================================================
makalu.gds                          layout with seal ring and fill, the stream of ``make finish``
makalu.lef                          abstract: size, bond pads as pins on TopMetal2, obstructions
makalu_slow.lib, makalu_typ.lib,    timing model of the functional mode at that corner, from its
makalu_fast.lib                     parasitics, with the board's driving cell left out of the arcs
makalu_slow.spef, makalu_typ.spef,  parasitics of the final database at that corner
makalu_fast.spef
makalu.v                            final netlist without supply pins, fill and antenna diodes left out
makalu_pg.v                         final netlist with supply pins and every instance
makalu_func.sdc, makalu_shift.sdc,  the constraints of each mode as sign-off reads them, written out
makalu_capture.sdc,                 flat with every object named and clocks propagated
makalu_bist.sdc
makalu_pads.csv                     the pad list of this note: side, position, pad, cell, signal,
                                    direction and bond pad centre
==================================  ====================================================================

On the final database and GDS of run clean-82c45f4, ``make views`` (at
ab32117, whose flow inputs are those of 82c45f4) wrote all fifteen files.
Its eight OpenROAD sessions ran one after another on 12 threads and took
58 s together, 16 s for the longest, a corner's timing model. The GDS and
SPEF views are identical to the finish stage's files. The netlist
without supply pins linked against the kit's views (52,102 instances and
32 signal ports), and each mode's SDC read back onto it without a warning
and with no unconstrained endpoint, unclocked register or loop.

The corners are the kit's: slow 1.08 V and 125 C, typical 1.2 V and 25 C,
fast 1.32 V and -40 C, with the I/O cells at 3.0, 3.3 and 3.6 V.

What is not signed off
----------------------

The chip is not signed off: only SIGNOFF PASS from the sign-off command
counts. The README gives release 4.3's sign-off run and every open item;
those that bear on integration are these.

- The routing check counts the 32 signal ports, which are bond pads on
  TopMetal2, as nets above Metal5. This is a fault of the check. Our
  floorplan check finds no routed signal wire above Metal5 on the final
  database.
- Every SRAM input has an antenna diode (sg13g2_antennanp) beside its pin,
  in rows inside the macro's halo on its pin edge, and every gate that an
  SRAM output drives has one at its side. The stricter run of the kit's
  antenna deck (``make antenna-strict``), which sign-off does not judge,
  reads no gate over 220 and two over 200 on the final GDS of run
  clean-82c45f4, both at 200.6 and both inputs of one scan flop in the
  frame queue, away from the SRAMs. Up to 220 may stand.
- The mutant check's draw over all modules reads 25 of 30 against its 85%
  bar. Its mutant 30 cannot change any output, which our own proof shows
  (``make check-alternate``), and a 'tool:' row of the pending list holds it
  open.

The header's bin and offset of a frame whose context another detection
claimed (design review, R22) are those of one of the frame's own
detections. The workload and claims runs of the testbench check them.

The hand-off views are not judged by sign-off. The Liberty views were not
compared against the flat timing, and the LEF and the netlist with supply
pins were not read back by any tool.
