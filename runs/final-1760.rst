Whole sign-off from a clean checkout at a 1,760 um core
=======================================================

A clean clone of commit 722c462 ran ``make signoff THREADS=8``: every stage
from synthesis to the GDS with seal ring and fill, the hand-off views, the
layout picture, ``signoff run signoff/makalu.toml -j 8`` and our own checks
on the final netlist and database. The run took from 09:21 to 11:33. Its
verdict was SIGNOFF FAIL, and every failing item but one was a pending row
under which nothing failed any more.

Tool lines::

  SYNTH logic_cells 34941 logic_area_um2 550736.3 buffers_and_ties 5525 buffer_area_um2 46352.5
  PLACE cells 41917 cell_area_um2 686331 wns_ns 0.069 tns_ns 0.000 hold_ns -0.560
  SCAN flops 5601 chains 8 lockup_latches 1 tap_ties 99
  CTS_BUILT setup_slow_wns_ns -3.420 setup_slow_tns_ns -657.974 hold_slow_ns -0.543 hold_fast_ns -0.291
  CTS 20 buffers in chains removed
  CTS setup_slow_wns_ns 0.103 setup_slow_tns_ns 0.000 hold_slow_ns 0.084 hold_fast_ns 0.010 hold_fast_tns_ns 0.000
  ROUTE overflow 0
  ROUTE_GLOBAL setup_slow_wns_ns -0.824 setup_slow_tns_ns -86.387 hold_slow_ns -0.247 hold_fast_ns -0.279
  ROUTE drc_violations 0 antenna_nets 0 diodes 270
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0032] Inserted 49 hold buffers.
  FINAL antenna buffers 0
  FINAL setup_slow_wns_ns 0.181 setup_slow_tns_ns 0.000 hold_slow_ns 0.177 hold_fast_ns 0.041 hold_fast_tns_ns 0.000
  FINAL cell_area_um2 786359 antenna_nets 0 hold_buffers 791 hold_buffer_area_um2 12917 hold_buffer_pct 1.64
  SIGNOFF FAIL makalu (not signed off): 23 passed; failed: antenna, drc, slack, electrical; open: mutants, routing, record

Changes since the pass at 1,715 um
----------------------------------

- The core edge is 1,760 um, so the die is 2,460 um square (6.05 mm2).
  Our floorplan check reads 52.5% on the routed database, against 55.1% on
  the 1,715 um core.
- After the tree, chains of the repair's buffers are removed, and the slew
  and load that this leaves are repaired with 20% margins before setup is
  repaired again. Without that step the tree stage ended at -1.588 ns, an
  inverter of the smallest size driving 0.55 pF from the BIST's expected
  data into its mismatch logic.
- The post-route stage repairs slew and load with 25% margins and setup
  with a 0.02 ns margin on extracted wires, then hold. Antennas that the
  diodes leave at SRAM inputs get a buffer placed beside the macro, outside
  its halo, where no diode fits.
- The TopVia2 arrays at the supply-pad straps are split around the vias
  that the grid script had already dropped where a core stripe meets the
  ring. Overlapping arrays on two grids caused the 16 TV2.a and TV2.b
  markers of the earlier pass.

Global routing read setup 1.0 ns worse than the extracted wires did
(-0.824 against +0.181 ns on the same endpoints), so the route stage repairs
hold only and leaves setup to the post-route stage, which found nothing to
repair.

============================  ================  ====================
figure                        pass at 1,715 um  this run at 1,760 um
                              (ee43f68)         (722c462)
============================  ================  ====================
setup WNS, slow (ns)          -0.342            +0.181
hold, fast (ns)               -0.104            +0.041
antenna nets                  2                 0
slew and load pins over       10 and 2          0 and 0
DRC markers                   16 (TV2.a, TV2.b) 1 (TM2.b)
routed utilization            55.1%             52.5%
hold buffers (% of cells)     1.24              1.64
workload power, typical (mW)  49.2              49.6
static IR drop                0.68%             0.70%
============================  ================  ====================

What failed
-----------

- ``drc rule/TM2.b``, one marker at (337.15, 628.32): the TopMetal2 strap
  from the west VDD pad ended 0.64 um short of a core TopMetal2 stripe of
  the same net, which leaves a notch. The strap script now carries such an
  end over the stripe (commit 22aaa77). A query of the supply shapes in the
  ring band found exactly this gap on the pdn database of this run and
  none on the new one.
- The pending rows for slack, electrical, antenna and TV2 had nothing
  under them, and a row with nothing failing under it fails. They are
  removed.
- Open as listed: the routing check's count of the bond-pad ports on
  TopMetal2 (a fault of the check), 13 of 20 control mutants, and no
  recorded figures for the record check.

Our own checks, all on the final netlist and database:

==========================  ====================================================
check                       result
==========================  ====================================================
floorplan and scan          10 of 10; utilization 52.5%, core edge for 52% 1,766 um
scan shift                  8 of 8 chains, 700 or 701 cycles as the chain file says
BIST through the TAP        5,125 cycles, no fail flag; planted history address 300 found
four-state reset            0 of 28 unknown on RTL and final netlist
current density, 1.25 x     30.3% worst (TopVia1 on VSS), 26.0% worst on VDD (Metal1)
hold buffers                791 cells, 1.64% of cell area
keep-out, planted wire      fails as it must
==========================  ====================================================

The sign-off run's check lines::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    7 of 7 items passed, 20 s
  PASS  placement    3 of 3 items passed, 37 s
  FAIL  antenna      1 of 2 items passed, 56 s
  PASS  bench        15 of 15 items passed, 66 s
  PASS  equiv        6 of 6 items passed, 124 s
  PASS  crossings    22 of 22 items passed, 127 s
  PASS  grid         11 of 11 items passed, 154 s
  PASS  parasitics   3 of 3 items passed, 159 s
  FAIL  electrical   37 of 39 items passed, 162 s
  PASS  corners      18 of 18 items passed, 164 s
  FAIL  slack        78 of 80 items passed, 167 s
  PASS  coverage     3 of 3 items passed, 168 s
  PASS  clocks       35 of 35 items passed, 270 s
  PASS  constrained  33 of 33 items passed, 270 s
  PASS  sdc          44 of 44 items passed, 275 s
  PASS  exceptions   3 of 3 items passed, 276 s
  OPEN  routing      5 of 6 items passed, 512 s
  PASS  macros       15 of 15 items passed, 669 s
  PASS  power        5 of 5 items passed, 711 s
  PASS  ir           2 of 2 items passed, 915 s
  PASS  lvs          24 of 24 items passed, 1244 s
  PASS  rtl          7 of 7 items passed, 2231 s
  PASS  gatesim      20 of 20 items passed, 2492 s
  FAIL  drc          3 of 6 items passed, 2635 s
  OPEN  mutants      1 of 2 items passed, 2751 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL makalu (not signed off): 23 passed; failed: antenna, drc, slack, electrical;
    open: mutants, routing, record; not applicable: frozen, rebuilt, levels, faults

Second run, commit 22aaa77
--------------------------

A clean clone of commit 22aaa77, whose pad-strap script carried a strap's
end over a core stripe of its own net and whose pending list had lost the
rows with nothing under them, ran the same ``make signoff THREADS=8`` from
12:02 to 14:11. The changed strap moved global routing a little: one
antenna net at a macro input was left after the diodes, and the final stage
placed one buffer beside the macro for it, which cleared it.

Tool lines::

  ROUTE drc_violations 0 antenna_nets 1 diodes 271
  FINAL antenna buffers 1
  FINAL setup_slow_wns_ns 0.191 setup_slow_tns_ns 0.000 hold_slow_ns 0.176 hold_fast_ns 0.051 hold_fast_tns_ns 0.000
  FINAL cell_area_um2 786301 antenna_nets 0 hold_buffers 786 hold_buffer_area_um2 12835 hold_buffer_pct 1.63
  fail rule/Slt.c.TM2: 1 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (310.45, 614.42) in makalu
  SIGNOFF FAIL makalu (not signed off): 26 passed; failed: drc; open: mutants, routing, record

The notch was gone, but the strap, 30 um wide before, was now 32.84 um
wide where it covered the stripe, over the 30 um that TopMetal2 may reach
without a slit. The script now pulls such an end back to the layer's space
instead (commit 66a5d8e), which leaves the strap 28.64 um wide and a subset
of the first run's shape. The same query of the supply shapes found no gap
under the space and no shape over 30 um on the new pdn database, against
the one gap of the first run and the 32.84 um strap of the second. The
third run below confirmed it.

The record check had no row in runs/signoff.csv in this run, because the
file was written by a run with ``--record`` on the first run's database
while this run was going. Our own checks all passed (hold buffers 786
cells, 1.63% of cell area; current density 30.3% worst). Check lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    7 of 7 items passed, 18 s
  PASS  antenna      1 of 1 items passed, 61 s
  PASS  placement    3 of 3 items passed, 79 s
  PASS  bench        15 of 15 items passed, 98 s
  PASS  crossings    22 of 22 items passed, 100 s
  PASS  equiv        6 of 6 items passed, 115 s
  PASS  grid         11 of 11 items passed, 128 s
  PASS  coverage     3 of 3 items passed, 181 s
  PASS  parasitics   3 of 3 items passed, 222 s
  PASS  electrical   37 of 37 items passed, 226 s
  PASS  slack        78 of 78 items passed, 229 s
  PASS  corners      18 of 18 items passed, 229 s
  PASS  constrained  33 of 33 items passed, 353 s
  PASS  clocks       35 of 35 items passed, 362 s
  PASS  sdc          44 of 44 items passed, 364 s
  PASS  exceptions   3 of 3 items passed, 365 s
  PASS  macros       15 of 15 items passed, 437 s
  OPEN  routing      5 of 6 items passed, 440 s
  PASS  power        5 of 5 items passed, 728 s
  PASS  ir           2 of 2 items passed, 805 s
  PASS  lvs          24 of 24 items passed, 807 s
  PASS  rtl          7 of 7 items passed, 1930 s
  FAIL  drc          3 of 4 items passed, 2127 s
  PASS  gatesim      20 of 20 items passed, 2236 s
  OPEN  mutants      1 of 2 items passed, 2408 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL makalu (not signed off): 26 passed; failed: drc;
    open: mutants, routing, record; not applicable: frozen, rebuilt, levels, faults

Third run, commit 66a5d8e
-------------------------

A clean clone of commit 66a5d8e, which pulls a pad strap back to the
layer's space from a core stripe of its own net, ran ``make signoff
THREADS=8`` from 14:12 to about 15:50. The routed database came out as in
the first run (same slack, cell area and hold buffers to the unit). DRC
passed with no marker, and the record check passed against the figures
recorded from the first run. The verdict was SIGNOFF OPEN, so every item
that is not met stands in signoff/pending, and ``make signoff`` exited 0.

Tool lines::

  FINAL setup_slow_wns_ns 0.181 setup_slow_tns_ns 0.000 hold_slow_ns 0.177 hold_fast_ns 0.041 hold_fast_tns_ns 0.000
  FINAL cell_area_um2 786359 antenna_nets 0 hold_buffers 791 hold_buffer_area_um2 12917 hold_buffer_pct 1.64

Check lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    7 of 7 items passed, 15 s
  PASS  bench        15 of 15 items passed, 37 s
  PASS  equiv        6 of 6 items passed, 91 s
  PASS  placement    3 of 3 items passed, 92 s
  PASS  crossings    22 of 22 items passed, 92 s
  PASS  antenna      1 of 1 items passed, 109 s
  PASS  grid         11 of 11 items passed, 145 s
  PASS  parasitics   3 of 3 items passed, 160 s
  PASS  electrical   37 of 37 items passed, 169 s
  PASS  coverage     3 of 3 items passed, 170 s
  PASS  corners      18 of 18 items passed, 170 s
  PASS  slack        78 of 78 items passed, 171 s
  PASS  constrained  33 of 33 items passed, 356 s
  PASS  clocks       35 of 35 items passed, 357 s
  PASS  sdc          44 of 44 items passed, 357 s
  PASS  exceptions   3 of 3 items passed, 359 s
  OPEN  routing      5 of 6 items passed, 435 s
  PASS  macros       15 of 15 items passed, 529 s
  PASS  power        5 of 5 items passed, 657 s
  PASS  ir           2 of 2 items passed, 814 s
  PASS  lvs          24 of 24 items passed, 977 s
  PASS  rtl          7 of 7 items passed, 2060 s
  PASS  drc          3 of 3 items passed, 2262 s
  PASS  gatesim      20 of 20 items passed, 2403 s
  OPEN  mutants      1 of 2 items passed, 2553 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN makalu (not signed off): 28 passed; open: mutants, routing;
    not applicable: frozen, rebuilt, levels, faults
