Release 1.1: the LOSS change as an ECO
======================================

Release 1.1 takes CRC_ERRORS out of LOSS and reads VERSION 0x02 and IDCODE
0x25742001 (design review, R20). Release 1.0's RTL, constraints and flow
scripts are unchanged, so ``make`` still rebuilds its database to the byte.
The RTL and bench changes are the two patches in eco/, which make applies
to a copy in build/makalu_1p1/src/. The copy is resynthesized with release
1.0's synthesis script, and that netlist is what the ECO's result is proved
against.

How the patch is found
----------------------

No tool computes a functional patch, so scripts/eco_patch.py does it from
the two netlists. Registers, clock gates, macros and pads keep their names
through the flow, so each of their inputs in the resynthesized netlist is
compared with its namesake in release 1.0's final netlist by simulation on
random patterns, with the chance of a one set differently in eight groups
(a wide OR is all but constant under even odds). Scan inputs, clock pins
and the status pads' inputs, behind which stitching put the chain outputs,
are not compared.

Five of 13,278 inputs changed, exactly the five that the RTL patch implies:

==================================  =============================================
register input                      change
==================================  =============================================
irq_core/D                          LOSS without CRC_ERRORS
u_core.u_host_spi.tx_byte[0]/D      read mux: VERSION bit 0, now 0
u_core.u_host_spi.tx_byte[1]/D      read mux: VERSION bit 1, now 1, and STATUS LOSS
u_core.u_jtag_tap.dr_shift[28]/D    IDCODE capture, bit 28 now 0
u_core.u_jtag_tap.dr_shift[29]/D    IDCODE capture, bit 29 now 1
==================================  =============================================

Each changed input's cone is copied from the resynthesized netlist, gate by
gate, down to nets whose function a net of the released netlist already
carries. Such a net is taken from the driver nearest the changed register,
and only while it stays within the fanout limit of 8; a net of the opposite
sense costs one inverter. The register input is then rewired to the copied
cone, and the released gates that drive nothing any more are removed, with
their drivers in turn. Before it writes the change list, the script
simulates the patched netlist again on patterns of another seed, and every
compared input must then match.

The resynthesized cones of the five inputs hold 238 gates and the released
ones 219. The patch adds 49 gates and removes 45:

- added: sg13g2_inv_1 9, sg13g2_a221oi_1 8, sg13g2_nand2_1 6,
  sg13g2_a22oi_1 5, sg13g2_o21ai_1 4, sg13g2_nor4_1 4, sg13g2_nor2_1 4,
  sg13g2_nand4_1 3, sg13g2_and4_1 2, sg13g2_nor3_1, sg13g2_nand3_1,
  sg13g2_buf_1 and sg13g2_a21oi_1 one each;
- removed: sg13g2_a22oi_1 13, sg13g2_nand4_1 8, sg13g2_o21ai_1 5,
  sg13g2_nor4_1 3, sg13g2_nand2b_1 3, sg13g2_nand2_1 3, sg13g2_nor3_1 2, and
  one each of sg13g2_nor2b_1, sg13g2_nor2_1, sg13g2_nand3_1, sg13g2_buf_1
  (fanout9274), sg13g2_and3_1, sg13g2_and2_1, sg13g2_a221oi_1 and
  sg13g2_a21oi_1;
- rewired: the D pins of irq_core, tx_byte[0], tx_byte[1], dr_shift[28]
  and dr_shift[29];
- resized or moved: none.

The build's eco_1p1_patch.txt lists every gate by name, and the [frozen]
table of signoff/makalu_1p1.toml names the 45 removed ones.

Three attempts came before this patch:

- On 2,048 patterns a seed the patch reused nets that differ from the
  resynthesized ones only on rare patterns (an address decode with the
  TAP's state). Equivalence then found four registers unequal (irq_core,
  tx_byte[0], tx_byte[1], dr_shift[28]). 16,384 patterns a seed and the
  second seed's check mended it, and ``make eco-patch-bad`` holds the
  script to failing on 2,048 patterns ("3 loads still differ after the
  patch").
- The DEF's components, which begin with spaces, were not read, so every
  reused net was the first by name rather than the nearest; 56 gates were
  removed instead of 45.
- The database of that patch had three pins at a fanout of 9 (_65326_/Y,
  fanout4614/X and one more), where sign-off allows 8: reused nets took
  loads without a limit. The limit counts only loads that stay.

The ECO stage
-------------

flow/makalu/eco_1p1.tcl opens release 1.0's final database with its
extracted parasitics, takes the fill out, and applies the change list with
odb. New gates start at the mean of the cells they connect to, and are
legalized with every released cell locked, so none moves. Each of the 11
SRAM input pins behind the gates that the stricter antenna run of release
1.0 left over a ratio of 200 (traced as below) gets a diode at the free
site nearest the pin, in the first row outside the macro's halo. The nets of every new, removed and rewired cell
and of every diode lose their wires and are routed again, and the routed
antenna repair runs as in release 1.0. finish.tcl then writes the final
database, its DEF and extraction, and the GDS gets seal ring and fill as in
release 1.0.

Stricter antenna run
--------------------

``make antenna-strict`` runs the kit's antenna deck in a copy that counts
only diodes over 0.16 um2 and lists transistor gates at a ratio of 200 or
more; up to 220 may stand. On release 1.0's GDS it lists 22 gates, in pairs
inside the SRAMs, four of them over 220.

The first diode list took, for each gate, the macro pin nearest it. On that
list (run eco-1.1 below) seven pins fell under 200 and four gates' ratios
did not move at all: 243.4, 237.2, 219.3 and 202.9. The report's own values
for those gates show why. Of queue1's 243.4, the Metal2 term is 242.5: at
the Metal2 step the gates' net holds 48.7 um2 of Metal2 against 0.20 um2 of
gate, 37.5 um2 of it the routed net's Metal2 outside the macro. That net
enters the macro at A_ADDR[1], 2 um from A_CLK, where the diode had gone.
scripts/antenna_trace.py now traces each listed gate's net in the GDS, from
poly up to Metal2, to the macro's pin strip, and scripts/pin_at.py names
the pin from the final database. On release 1.0's GDS from run
clean-18bde07 below (the deck copy of ``make antenna-strict`` run on it by
hand, with the same 22 gates as runs/closing.rst) it traced all 22 gates to
11 pins, and four pins of the first list were the wrong ones:

===========================  ======  ====================  =========
gates' pin (diode)           1.0     first list's pin      1.1
===========================  ======  ====================  =========
queue1 A_ADDR[1] (0)         243.4   A_CLK                 under 100
queue1 B_ADDR[8] (1)         237.2   B_ADDR[6]             under 100
queue1 A_ADDR[8] (2)         219.3   A_ADDR[6]             under 100
queue1 B_ADDR[5] (3)         218.8   the same              under 100
history A_BIST_ADDR[5] (4)   216.4   A_BIST_ADDR[3]        under 100
queue0 A_BIST_BM[0] (5)      209.2   the same              under 100
queue0 B_BIST_DIN[17] (6)    208.9   the same              under 100
ring0 A_ADDR[6] (7)          204.9   the same              under 100
history A_ADDR[4] (8)        202.9   A_BIST_ADDR[5]        under 100
queue1 A_ADDR[5] (9)         202.5   the same              under 100
queue0 B_BIST_BM[15] (10)    200.2   the same              under 100
===========================  ======  ====================  =========

(The first list's history A_BIST_ADDR[5] diode was on the pin of the 216.4
gates, so those fell; its A_BIST_ADDR[3] diode was on no listed pin.)
flow/makalu/eco_1p1.tcl now holds the traced list, and ``make
antenna-pins`` fails unless the trace of release 1.0's run gives that list;
its comparison, run against the first list, failed on those four pins.

With the traced list the stricter run on release 1.1's GDS lists no gate
at all (ANTENNA 0 gates over 200, 0 over 220). The column 1.1 comes from a probe run of the same deck
copy with the listing bar lowered from 200 to 100, on the GDS of a
development build of this ECO, whose database is byte-identical to
clean-c3285cc's and whose GDS differs from it only in date stamps: it lists
744 gates of 100 or more across the chip, and none of the 22. A probe of that build's final
database shows how: the rerouted queue1 nets now leave the pin on Metal2
for only 0.4 to 0.6 um2 and climb to Metal3, where the diode joins, so
their long Metal2 runs no longer count at the Metal2 step.

clean-c3285cc, the release run
------------------------------

A clean clone of commit c3285cc ran ``make signoff THREADS=8`` on
2026-12-24 from 03:21 to 06:10. Release 1.0's flow ended at 04:27
(routing 1,725 s); every database and netlist from synthesis to the final
one equals clean-18bde07's (below) to the byte, and the GDS differs only in
the date stamps of 412 records. Release 1.1's patched copy, resynthesis and
patch followed (the same 5 inputs, 49 gates added and 45 removed), then the
ECO (300 s), finish (86 s), GDS with seal ring and fill, views and
netlist, by 04:44. The two sign-off configurations then ran side by side,
and our final checks after each.

Tool lines of the ECO and of finish::

  ECO_1P1_BEFORE setup_slow_wns_ns 0.016 setup_slow_tns_ns 0.000 hold_slow_ns 0.218 hold_fast_ns 0.051 hold_fast_tns_ns 0.000
  ECO_1P1 added 60 resized 0 moved 0 reconnected 5 removed 45 rerouted_nets 169 diodes 11
  ECO_1P1 drc_violations 0 antenna_nets 0
  FINAL setup_slow_wns_ns 0.017 setup_slow_tns_ns 0.000 hold_slow_ns 0.218 hold_fast_ns 0.048 hold_fast_tns_ns 0.000
  FINAL cell_area_um2 784318 antenna_nets 0 hold_buffers 658 hold_buffer_area_um2 10745 hold_buffer_pct 1.37

The 60 added cells are the 49 gates and the 11 diodes; the routed antenna
repair added none. The ECO's database is byte-identical to that of a
development build of the same commit made with 4 threads.

Release 1.1's sign-off (signoff/makalu_1p1.toml) ended **SIGNOFF OPEN with
31 checks passed, open only routing**: the top_layer item's 32 bond-pad
ports on TopMetal2, the 'tool:' row that release 1.0 has too, retried here
with signoff 1.6d. Release 1.0's configuration, beside it, ended SIGNOFF
OPEN with 30 passed and the same open row. Check lines of release 1.1::

  PASS  lock         1 of 1      PASS  rebuilt      1 of 1
  PASS  design       14 of 14    PASS  size         2 of 2
  PASS  structure    7 of 7      PASS  bench        16 of 16
  PASS  antenna      1 of 1      PASS  placement    3 of 3
  PASS  grid         11 of 11    PASS  crossings    22 of 22
  PASS  parasitics   3 of 3      PASS  electrical   37 of 37
  PASS  corners      18 of 18    PASS  slack        78 of 78
  PASS  equiv        6 of 6      PASS  frozen       7 of 7
  PASS  coverage     3 of 3      PASS  constrained  33 of 33
  PASS  clocks       35 of 35    PASS  exceptions   3 of 3
  PASS  sdc          44 of 44    OPEN  routing      5 of 6
  PASS  macros       15 of 15    PASS  lvs          24 of 24
  PASS  power        5 of 5      PASS  ir           2 of 2
  PASS  rtl          7 of 7      PASS  drc          3 of 3
  PASS  gatesim      22 of 22    PASS  mutants      2 of 2
  N/A   levels                   PASS  goals        9 of 9
  N/A   faults                   PASS  record       21 of 21
  SIGNOFF OPEN makalu_1p1 (not signed off): 31 passed; open: routing; not applicable: levels, faults

(the lines are the run's, two to a row, without their times.)

==================================  ===================  ===================
figure                              release 1.0          release 1.1
==================================  ===================  ===================
setup slack, slow (ns)              +0.016261            +0.016804
hold slack, fast (ns)               +0.050586            +0.048096
power, full load (mW)               51.955               51.956
IR drop, worst rail                 0.73%                0.73%
synthesized cells                   40,840               41,059
logic cells                         35,155               35,279
placed cells                        46,732               46,747
mutants, all and control            86.7%, 70%           86.7%, 70%
record                              21 of 21             21 of 21
==================================  ===================  ===================

[frozen] held ports, pins, pin order, outline, clock tree and placement (7
of 7 items), with the 45 removed gates excepted. Its figures against the
goals: cells_added 49 (at most 63; sign-off counts the gates, and the ECO's
own count of 60 holds the 11 diodes too), cells_removed 45 (at most 75),
cells_resized 0, cells_moved 0 and nets_rerouted 264 (at most 400).
Equivalence proved every register's next state and every macro input equal
to the resynthesized netlist (6 of 6 items). The record check compared the
figures with runs/signoff.csv's makalu_1p1 rows, which were recorded from
the first ECO build (eco-1.1 below), and all 21 lie within its tolerance.

Our own final checks then ran on release 1.1's final netlist and database
(``make eco-final-checks``, inside ``make signoff``): the patch script's
bad input failed as it must ("loads still differ after the patch"); the
floorplan check passed 10 of 10; scan shift passed all 8 chains (1,504
shift cycles); the clock report gives clk skew 0.244 ns slow and 0.152 ns
fast and the worst func setup path +0.017 ns on the same demodulator
store-word compare as release 1.0; BIST through the TAP with IDCODE
0x25742001 ran 6 of 6 as expected; the four-state reset run left 0 of 28
signals unknown on the patched RTL and on the final netlist; current
density (nothing above 70% on VDD or VSS) and hold buffers (658 cells,
1.37%) passed; the planted keep-out wire, now on the ECO's own database,
failed the floorplan check as it must; and the stricter antenna run
printed "ANTENNA 0 gates over 200, 0 over 220". Release 1.0's final checks in the same run all
passed as well.

Release bars
------------

``signoff run signoff/makalu_1p1.toml -D build=build/makalu_1p1 --release
--out build/signoff/release_1p1 -j 4`` ran from 04:44 to 06:10 on
2026-12-24, in the clone of clean-c3285cc on its build, beside that run's
two sign-off configurations. Under the release bars an open item fails.

Verdict: **SIGNOFF FAIL makalu_1p1 (not signed off): 31 passed; failed:
routing; not applicable: levels, faults**. The one failed item is the
routing check's top_layer, the 'tool:' row of the 32 bond-pad ports on
TopMetal2; every other check passed, DRC and LVS included, and mutants
passed under the release bars (26 of 30, control 14 of 20), where release
1.0's release run had failed them with 13 of 20 in control. The DRC check
noted that the kit's extra rules are not run for a release of over 10,000
cells; they were not run here, and they passed in the plain sign-off run
above.

Check lines, with the run's times::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  equiv        6 of 6 items passed, 118 s
  PASS  antenna      1 of 1 items passed, 167 s
  PASS  frozen       7 of 7 items passed, 170 s
  PASS  placement    3 of 3 items passed, 211 s
  PASS  crossings    22 of 22 items passed, 216 s
  PASS  grid         11 of 11 items passed, 229 s
  PASS  parasitics   3 of 3 items passed, 372 s
  PASS  electrical   37 of 37 items passed, 372 s
  PASS  slack        78 of 78 items passed, 375 s
  PASS  corners      18 of 18 items passed, 376 s
  PASS  coverage     3 of 3 items passed, 423 s
  PASS  exceptions   3 of 3 items passed, 829 s
  PASS  constrained  33 of 33 items passed, 829 s
  PASS  clocks       35 of 35 items passed, 829 s
  PASS  sdc          44 of 44 items passed, 829 s
  PASS  bench        16 of 16 items passed, 834 s
  PASS  macros       15 of 15 items passed, 1351 s
  FAIL  routing      5 of 6 items passed, 1416 s
  PASS  lvs          24 of 24 items passed, 2012 s
  PASS  rtl          7 of 7 items passed, 2050 s
  PASS  drc          3 of 3 items passed, 2685 s
  PASS  power        5 of 5 items passed, 2713 s
  PASS  ir           2 of 2 items passed, 2880 s
  PASS  gatesim      22 of 22 items passed, 4437 s
  PASS  mutants      2 of 2 items passed, 5110 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL makalu_1p1 (not signed off): 31 passed; failed: routing; not applicable: levels, faults

clean-18bde07, the whole run with the first diode list
------------------------------------------------------

A clean clone of commit 18bde07 ran ``make signoff THREADS=8`` on
2026-12-24 from 00:57 to 03:14: release 1.0's flow (to 02:02), release
1.1's ECO with the first diode list, the two sign-off configurations and
our final checks on both. Both configurations ended SIGNOFF OPEN with only
the routing tool row open (release 1.0: 30 passed; release 1.1: 31
passed), with release 1.1's figures those of eco-1.1 below (setup
+0.016816 ns, hold +0.046859 ns, 51.956 mW; cells_added 49, cells_removed
45, nets_rerouted 265). Every final check passed on both releases, and on
release 1.1 the planted keep-out run now ran on the ECO's own database
(HOLD_BUILT) and failed as it must. The stricter antenna run on its release
1.1 GDS, run by hand with the same deck copy, gave eco-1.1's figures again
(8 gates over 200, 4 over 220); on its release 1.0 GDS it gave the 22
gates that scripts/antenna_trace.py then traced to their pins (section
Stricter antenna run). This run is not the
release: its diode list was replaced.

eco-1.1, the first run of release 1.1
-------------------------------------

A clean clone of commit 6a62882 ran ``make finish views THREADS=8`` from
18:53 on 2026-12-23 to 20:55. Its databases are byte-identical to those of
the closing run clean-b4201a8 (1_synth.v, 5_scan.v, 7_route.odb, 7_eco.odb,
7_eco2.odb and 8_final.odb compared). The clone then moved to commit
d10bc16, which adds release 1.1 and changes no rule or script that release
1.0's stages read, and ran ``make eco-1p1 THREADS=8`` from 21:35: the patched
copy, its resynthesis, the ECO (995 s), finish (127 s), GDS and views, all
by 22:15. runs/signoff.csv got release 1.1's figures from that build
(commit da26ac5). At da26ac5 the clone ran ``make signoff THREADS=8`` from
22:41, which found both releases built, and ran the two sign-off
configurations side by side; both ended at about 00:10 on 2026-12-24.

Tool lines of the ECO and of finish::

  ECO_1P1_BEFORE setup_slow_wns_ns 0.016 setup_slow_tns_ns 0.000 hold_slow_ns 0.218 hold_fast_ns 0.051 hold_fast_tns_ns 0.000
  ECO_1P1 added 61 resized 0 moved 0 reconnected 5 removed 45 rerouted_nets 169 diodes 11
  ECO_1P1 drc_violations 0 antenna_nets 0
  FINAL setup_slow_wns_ns 0.017 setup_slow_tns_ns 0.000 hold_slow_ns 0.219 hold_fast_ns 0.047 hold_fast_tns_ns 0.000
  FINAL cell_area_um2 784318 antenna_nets 0 hold_buffers 658 hold_buffer_area_um2 10745 hold_buffer_pct 1.37

The 61 added cells are the 49 gates, the 11 diodes and one diode of the
routed antenna repair (ANTENNA_336), for a net that the router moved.

Release 1.1's sign-off (signoff/makalu_1p1.toml) ended **SIGNOFF OPEN with
31 checks passed, open only routing**, the 'tool:' row of the bond-pad
ports that release 1.0 has too. Release 1.0's configuration, in the same
run, ended SIGNOFF OPEN with 30 passed and the same open row.

==================================  ===================  ===================
figure                              release 1.0          release 1.1
==================================  ===================  ===================
setup slack, slow (ns)              +0.016261            +0.016816
hold slack, fast (ns)               +0.050586            +0.046859
power, full load (mW)               51.955               51.956
IR drop, worst rail                 0.73%                0.73%
synthesized cells                   40,840               41,059
logic cells                         35,155               35,279
placed cells                        46,732               46,748
mutants, all and control            86.7%, 70%           86.7%, 70%
record                              pass                 pass (19 figures)
==================================  ===================  ===================

[frozen] held ports, pins, pin order, outline, clock tree and placement
(7 of 7 items), with the 45 removed gates excepted. Its figures against
the goals: cells_added 49 (at most 63), cells_removed 45 (at most 75),
cells_resized 0, cells_moved 0 and nets_rerouted 265 (at most 400). The
rerouted nets are more than the 169 that the ECO stripped, since the router
also moves neighbours. Equivalence proved every register's next state and
every macro input equal to the resynthesized netlist (6 of 6 items).

Our own final checks ran on release 1.1's final netlist and database, in
``make eco-final-checks`` after ``make signoff``: the floorplan check (10 of
10), scan shift through all 8 chains, the clock report, the BIST through
the TAP reading IDCODE 0x25742001 (6 of 6 runs as expected), the four-state
reset run on the patched RTL and on the final netlist (0 of 28 unknown),
current density (nothing above 70% on VDD or VSS) and hold buffers (658
cells, 1.37%) passed, and ``make eco-patch-bad`` failed as it must. The
clock report differs from release 1.0's by at most 1 ps (clk skew 0.244 ns
slow, 0.152 ns fast).

Two faults of our own make rules showed up on the way:

- In ``make signoff`` the four-state RTL run of release 1.1 did not compile,
  since the Icarus rewrites were keyed by release 1.0's paths. The key is
  now matched below the copy's folder (commit 0ddba25).
- In ``make eco-final-checks`` the last step, the floorplan check on a
  planted keep-out wire, ran in a sub-make that no longer had make's -o
  for the ECO's final database, so make began to build release 1.0's flow
  into the ECO's folder. It was stopped at placement, and the planted-wire
  run was not made for release 1.1. final-checks now passes HOLD_BUILT to
  its sub-makes. The stop left the ECO folder's 1_synth.v overwritten,
  after sign-off had used it, so that build is not kept as is.

``signoff run --release`` was not run on that build.
