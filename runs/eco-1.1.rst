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
SRAM inputs that the stricter antenna run of release 1.0 left over a ratio
of 200 gets a diode at the free site nearest its pin, in the first row
outside the macro's halo. The nets of every new, removed and rewired cell
and of every diode lose their wires and are routed again, and the routed
antenna repair runs as in release 1.0. finish.tcl then writes the final
database, its DEF and extraction, and the GDS gets seal ring and fill as in
release 1.0.

Stricter antenna run
--------------------

``make eco-antenna-strict`` on release 1.1's GDS, the kit's antenna deck in
a copy that counts only diodes over 0.16 um2, against the same run on
release 1.0's GDS. Each gate sits inside the macro, and its pin is the
macro input nearest it, as in release 1.0's record:

===============================================  ========  =========================
SRAM input (diode)                               1.0       1.1
===============================================  ========  =========================
u_queue1 A_CLK (eco1p1_diode_0)                  243.4     243.4
u_queue1 B_ADDR[6] (eco1p1_diode_1)              237.2     237.2
u_queue1 A_ADDR[6] (eco1p1_diode_2)              219.3     219.3
u_queue1 B_ADDR[5] (eco1p1_diode_3)              218.8     under 200
u_history A_BIST_ADDR[3] (eco1p1_diode_4)        216.4     under 200
u_queue0 A_BIST_BM[0] (eco1p1_diode_5)           209.2     under 200
u_queue0 B_BIST_DIN[17] (eco1p1_diode_6)         208.9     under 200
u_ring0 A_ADDR[6] (eco1p1_diode_7)               204.9     under 200
u_history A_BIST_ADDR[5] (eco1p1_diode_8)        202.9     202.9
u_queue1 A_ADDR[5] (eco1p1_diode_9)              202.5     under 200
u_queue0 B_BIST_BM[15] (eco1p1_diode_10)         200.2     under 200
===============================================  ========  =========================

The run lists 8 gates over 200 where release 1.0 had 22, and still 4 over
220, the two queue1 pins at 243.4 and 237.2. So the stricter target is
still missed. Seven diodes brought their pins under 200. On the other four
the ratio did not move at all, which says that the router joined the diode
to the net only above the layer whose area is counted, so the stub on the
pin still sees no diode. Rows stop 40 um from each macro, so no diode can
sit on the stub itself. A route of those four nets that leaves the pin on
the diode's layer, or a diode cell inside the halo, was not tried.

eco-1.1, the run of both releases
---------------------------------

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

Not done: ``signoff run --release`` on this build was not run, so its
release bars are not recorded; with the routing row open it cannot pass.
