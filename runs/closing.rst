Closing runs: two ECO rounds, sign-off and release
==================================================

Whole runs of ``make signoff THREADS=8`` from clean clones, with the
post-route repair of runs/eco-rounds.rst: two rounds on extracted wires,
no pin swaps, and the nets of every reconnected cell routed again. The
latest, clean-b4201a8, made the same database as clean-4463354, which
also has the clock tree of runs/cts-skew.rst (Deep gated branches) and the
interrupted run's march on the last slot. The two before it, clean-7a0c6f0 and clean-b3e0552, made the same database as each
other.

clean-b4201a8, the closing run
------------------------------

A clean clone of commit d6f7939 started ``make signoff THREADS=8`` at 12:21
on 2026-12-23. During its fill stage (14:09) the clone was moved to commit
b4201a8, which changes only tb/, doc/testplan.rst and README.md (the
interrupted run's checks of the march rows); no make rule of the flow reads
those files, and the sign-off step ran with them. The flow ended at 14:13,
the sign-off command at 15:23 and our final checks at 15:30. ``make
signoff`` exited 0.

Stage times at 8 threads: clock tree 161 s, route 2,804 s, extraction 32 s,
ECO round one 1,936 s, extraction 31 s, round two 469 s, finish 108 s, fill
733 s, views under a minute. The flow files are those of clean-4463354
(commit e2f2bfa), and every tool line from synthesis to the final database
is the same. 7_route.odb, 7_eco.odb, 7_eco2.odb and 8_final.odb are
byte-identical to clean-4463354's, and 8_final.gds differs only in the
dates of its library and structure records (compared record by record).
Its extraction files differ only in their date line.

Sign-off check lines (the routing item and the notes shortened)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  structure    7 of 7 items passed, 37 s
  PASS  placement    3 of 3 items passed, 90 s
  PASS  bench        16 of 16 items passed, 109 s
          note: the runs took 101 s in all; over 40 s makes gatesim and mutants slow
  PASS  antenna      1 of 1 items passed, 143 s
  PASS  grid         11 of 11 items passed, 164 s
  PASS  crossings    22 of 22 items passed, 194 s
  PASS  equiv        6 of 6 items passed, 195 s
  PASS  parasitics   3 of 3 items passed, 209 s
  PASS  electrical   37 of 37 items passed, 213 s
  PASS  slack        78 of 78 items passed, 234 s
  PASS  corners      18 of 18 items passed, 238 s
  PASS  coverage     3 of 3 items passed, 257 s
  PASS  constrained  33 of 33 items passed, 593 s
  PASS  clocks       35 of 35 items passed, 674 s
  PASS  exceptions   3 of 3 items passed, 710 s
  PASS  sdc          44 of 44 items passed, 724 s
  OPEN  routing      5 of 6 items passed, 896 s
          fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 1723.000 105.000 um, ... [open: tool: ...]
  PASS  macros       15 of 15 items passed, 1202 s
  PASS  lvs          24 of 24 items passed, 1460 s
  PASS  power        5 of 5 items passed, 3197 s
  PASS  ir           2 of 2 items passed, 3369 s
  PASS  gatesim      22 of 22 items passed, 3403 s
  PASS  rtl          7 of 7 items passed, 3567 s
  PASS  drc          3 of 3 items passed, 4046 s
  PASS  mutants      2 of 2 items passed, 4197 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  figures: ... cell_area_um2=7.8613e+05 wire_length_um=2.49e+06 power_mw=51.955 setup_slack_ns=0.016261 hold_slack_ns=0.050586 timed_endpoints=58478 exceptions=29 excepted_endpoints=11827 ...
  SIGNOFF OPEN makalu (not signed off): 30 passed; open: routing; not applicable: frozen, levels, faults

The routing item lists the same 32 bond-pad ports on TopMetal2 as before,
and our floorplan check's layer test finds every signal wire on Metal1 to
Metal5 (below). The same item, run alone with signoff 1.6d on the build of
clean-4463354 before this run, gave the same list. Mutants: 26 of 30 in all
(86.7%), 14 of 20 in control (70%), with the same ten survivors (0, 3, 21,
29, 93, 95, 97, 99, 100, 107) and mutant 90 proved equivalent. Coverage
rose with the new checks to 98.0% of lines (1,382 of 1,410) and 96.4% of
branches (543 of 563), from 97.9% and 96.3%. IR at the
full-load window (51.955 mW): VDD 0.62% (7.44 mV), VSS 0.73% (8.80 mV).

The bench at b4201a8 adds the interrupted run's checks of the march rows
(doc/testplan.rst, Interface rows found by the interrupted run). Before the
clone was moved, the gatesim check alone (signoff run --only gatesim -j 4)
passed 22 of 22 with that bench on the netlists of clean-4463354, which are
the same files as this run's.

Our final checks (``make final-checks``, run by ``make signoff``) passed:

=========================  =====================================================================
check                      result
=========================  =====================================================================
floorplan and scan         10 of 10; utilization 52.4%; signals on Metal1 to Metal5
scan shift, final netlist  8 of 8 chains, 701 or 702 cycles as the chain file says
BIST through the TAP       6 of 6 runs as expected, 5,125 clk cycles; planted faults found at
                           history 300, context 41, queue1 450
reset, four-state          0 of 28 unknown on RTL and final netlist
current density at 1.25x   0 segments or vias over 70% of the DC limit on VDD and VSS
                           (VDD worst 20.6%, Metal1)
hold buffers               658 cells, 1.37% of standard-cell area
clock report               the tables of clean-4463354 below, to the last digit (the whole
                           output of the final checks equals that run's)
=========================  =====================================================================

runs/signoff.csv was written again from this build at b4201a8 (``signoff
run signoff/makalu.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record
-j 4``, 15:41 to 16:10): the same 19 figures, and the file unchanged.

The planted keep-out wire failed the floorplan check as it must (9 passed,
1 failed on the bad copy). Because the final database is the same file,
the worst paths and the stricter antenna run of clean-4463354 below hold
for this run too; neither was run again.

clean-4463354
-------------

A clean clone of commit e2f2bfa (the clock-tree change of runs/cts-skew.rst,
Deep gated branches) started ``make signoff THREADS=8`` at 06:57 on
2026-12-23. During its routing stage the clone was moved to commit 4463354,
which changes only tb/, doc/, runs/, README.md and signoff/pending (the
interrupted run's march on the last slot, the interface's rows for a march,
and the control mutants row removed); no make rule of the flow reads those
files, and the sign-off step ran with them. The flow ended at 08:56 and the
sign-off command at 10:12.

Stage times at 8 threads: clock tree 166 s, route 3,021 s, extraction 32 s,
ECO round one 2,043 s, extraction 38 s, round two 467 s, finish 94 s, fill
805 s, views under a minute.

Tool lines (synthesis, placement and scan equal those of clean-b3e0552)::

  CTS 90 buffers of two-way splits in gated branches removed
  CTS u_core.u_demodulator.u_clock_gate.u_cell on clk_core_regs, 1.244 ns for 1.441 ns
  CTS setup_slow_wns_ns 0.085 setup_slow_tns_ns 0.000 hold_slow_ns 0.158 hold_fast_ns 0.011 hold_fast_tns_ns 0.000
  CTS cell_area_um2 781752 hold_buffers 514 hold_buffer_area_um2 8393 hold_buffer_pct 1.07
  ROUTE overflow 0
  ROUTE_REPAIRED setup_slow_wns_ns -0.883 setup_slow_tns_ns -116.991 hold_slow_ns 0.220 hold_fast_ns 0.050 hold_fast_tns_ns 0.000
  ROUTE drc_violations 0 antenna_nets 2 diodes 298
  ECO_BEFORE setup_slow_wns_ns -0.143 setup_slow_tns_ns -0.308 hold_slow_ns -0.031 hold_fast_ns -0.066 hold_fast_tns_ns -0.486
  ECO added 111 (sg13g2_dlygate4sd3_1 62, sg13g2_buf_1 11, sg13g2_antennanp 37, sg13g2_buf_2 1)
  ECO resized 5 moved 101 reconnected 132 removed 0 antenna_buffers 1 split_drivers 0
  ECO rerouted_nets 567 drc_violations 0 antenna_nets 0
  ECO2_BEFORE setup_slow_wns_ns 0.021 setup_slow_tns_ns 0.000 hold_slow_ns 0.218 hold_fast_ns 0.026 hold_fast_tns_ns 0.000
  ECO2 added 4 (sg13g2_dlygate4sd3_1 3, sg13g2_buf_1 1)
  ECO2 resized 0 moved 9 reconnected 10 removed 0 antenna_buffers 0 split_drivers 0
  ECO2 rerouted_nets 51 drc_violations 0 antenna_nets 0
  FINAL setup_slow_wns_ns 0.016 setup_slow_tns_ns 0.000 hold_slow_ns 0.218 hold_fast_ns 0.051 hold_fast_tns_ns 0.000
  FINAL cell_area_um2 784302 antenna_nets 0 hold_buffers 658 hold_buffer_area_um2 10745 hold_buffer_pct 1.37

Sign-off check lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  placement    3 of 3 items passed, 38 s
  PASS  antenna      1 of 1 items passed, 97 s
  PASS  bench        16 of 16 items passed, 159 s
  PASS  grid         11 of 11 items passed, 168 s
  PASS  crossings    22 of 22 items passed, 179 s
  PASS  equiv        6 of 6 items passed, 190 s
  PASS  parasitics   3 of 3 items passed, 254 s
  PASS  coverage     3 of 3 items passed, 255 s
  PASS  electrical   37 of 37 items passed, 257 s
  PASS  slack        78 of 78 items passed, 261 s
  PASS  corners      18 of 18 items passed, 262 s
  PASS  constrained  33 of 33 items passed, 499 s
  PASS  clocks       35 of 35 items passed, 499 s
  PASS  exceptions   3 of 3 items passed, 499 s
  PASS  sdc          44 of 44 items passed, 500 s
  OPEN  routing      5 of 6 items passed, 978 s
  PASS  macros       15 of 15 items passed, 1167 s
  PASS  lvs          24 of 24 items passed, 1632 s
  PASS  power        5 of 5 items passed, 1861 s
  PASS  ir           2 of 2 items passed, 2927 s
  PASS  gatesim      22 of 22 items passed, 2999 s
  PASS  rtl          7 of 7 items passed, 3207 s
  PASS  mutants      2 of 2 items passed, 3950 s
  PASS  drc          3 of 3 items passed, 4307 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       20 of 21 items passed, 0 s
          fail excepted_endpoints: 11827, recorded as 11811 (within 0.02)
  SIGNOFF FAIL makalu (not signed off): 29 passed; failed: record; open: routing; not applicable: frozen, levels, faults
  figures: ... cell_area_um2=7.8613e+05 wire_length_um=2.49e+06 power_mw=51.955 setup_slack_ns=0.016261 hold_slack_ns=0.050586 timed_endpoints=58478 exceptions=29 excepted_endpoints=11827 ...

The control mutants now pass (14 of 20, 70%; all modules 26 of 30), with
mutant 94 caught by the interrupted run, so routing's tool row is the only
open item. The record check failed on one figure. runs/signoff.csv held
11,811 excepted endpoints from clean-7a0c6f0, and this build has 11,827. We
compared the two runs' timing audits at slow: every register and port
endpoint is the same in all four modes (14,835 timed pins outside antenna
diodes in func), and the 16 extra endpoints are input pins of
``sg13g2_antennanp`` diodes that the router and the ECO rounds placed on
nets of the reset exception (constraints/makalu.sdc, the false path from
rst_n and trst_n): 16 against 15 in func and bist, 19 against 16 in shift
and capture. The exception itself did not change.

runs/signoff.csv was then recorded from this build (commit 3f0cd26,
``signoff run signoff/makalu.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``,
19 figures), and ``signoff run signoff/makalu.toml -j 8`` ran again on the
same build at that commit, from 10:42 to 11:59 (4,114 s). It read the same
figures and ended::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN makalu (not signed off): 30 passed; open: routing; not applicable: frozen, levels, faults

Our final checks passed:

=========================  =====================================================================
check                      result
=========================  =====================================================================
floorplan and scan         10 of 10; utilization 52.4% (core edge for 52%: 1,765 um)
scan shift, final netlist  8 of 8 chains, 701 or 702 cycles as the chain file says
BIST through the TAP       6 of 6 runs as expected, 654 tck, 5,125 clk cycles; planted faults
                           found at history 300, context 41, queue1 450
reset, four-state          0 of 28 unknown on RTL and final netlist
current density at 1.25x   VDD worst 20.6% (Metal1), VSS worst 32.4% (TopVia1), limit 70%
hold buffers               658 cells, 1.37% of standard-cell area
=========================  =====================================================================

The planted keep-out wire failed the floorplan check as it must (9 passed,
1 failed on the bad copy). ``make signoff`` exited 2 on the verdict.

Static drop over the full-load window of the workload, from the sign-off ir
logs (51.95 mW): VDD 0.62% (7.44 mV), VSS 0.73% (8.80 mV), against the
locked 1.6%, so 0.78% and 0.92% at 1.25 times that power.

Clock trees of clean-4463354
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make clock-report`` on 8_final.odb with its extraction::

  clock    mode     corner  sinks macro     min     max    mean    skew   flops ports  p.skew   p.off
  clk      func     slow     5585     8   1.846   2.090   1.975   0.244   0.244     0       -       -
  clk      func     fast     5585     8   0.770   0.921   0.846   0.151   0.151     0       -       -
  clk      shift    slow     5585     8   1.846   2.090   1.975   0.244   0.244    23   0.213   0.115
  clk      shift    fast     5585     8   0.770   0.921   0.846   0.151   0.151    23   0.127   0.068
  spi_sclk func     slow       34     0   0.779   0.793   0.790   0.014   0.014     3   0.000   0.003
  spi_sclk func     fast       34     0   0.314   0.328   0.325   0.014   0.014     3   0.001   0.003
  tck      func     slow       99     0   0.911   0.983   0.926   0.072   0.072     9   0.071   0.057
  tck      func     fast       99     0   0.373   0.408   0.386   0.035   0.035     9   0.035   0.022

The earliest clk sink is a lane product register at 1.846 ns and the latest
another lane's at 2.090 ns. The demodulator's branch (807 sinks) now spans
1.856 to 1.966 ns, against 2.295 to 2.413 ns in clean-7a0c6f0. Capture and
bist give the func rows. Sign-off's clock slew at typical is 36.2 ps worst.

Hold at the lockup latch and where the clk and spi_sclk trees meet in
shift, at fast::

  shift   fast  scan_lockup_4 into slack 0.125 from u_frame_queue.read_ptr[8]/Q clk 0.863 to scan_lockup_4/D clk 0.863
  shift   fast  scan_lockup_4 out slack 20.898 from scan_lockup_4/Q clk 0.863 to u_host_spi.u_shift.in_shift[0]/SCD spi_sclk 0.328
  shift   fast  clk spi_sclk slack 0.648 from u_host_spi.tx_toggle/Q clk 0.866 to u_host_spi.u_shift.u_tx_sync.stage1/D spi_sclk 0.323
  shift   fast  spi_sclk clk slack 0.338 from u_host_spi.rx_toggle/Q spi_sclk 0.314 to u_host_spi.u_regs.u_rx_sync.stage1/D clk 0.861

Worst paths of clean-4463354
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at slow (capture and bist give the same three)::

  func    slack 0.016 from u_demodulator.u_datapath.a_valid/Q clk 1.930 to u_demodulator.store_word1[17]/D clk 1.897 arrival 9.902 required 9.919
  func    slack 0.046 from u_demodulator.scan_index[2]/Q clk 1.871 to u_demodulator.candidate_pointer[0]/D clk 1.881 arrival 9.862 required 9.908
  func    slack 0.060 from u_demodulator.scan_index[2]/Q clk 1.871 to u_demodulator.candidate_pointer[1]/D clk 1.902 arrival 9.870 required 9.930

The same two demodulator paths as before limit setup; logic depth binds, and
post-route repair stops at its 0.02 ns margin (runs/cts-skew.rst). In shift
the worst setup is tdo at +2.468 ns.

Hold at fast (func and shift give the same endpoints)::

  func    slack 0.051 from u_frame_queue.head_header1[25]/Q clk 0.813 to u_frame_queue.u_queue1.u_macro/A_DIN[25] clk 0.871 arrival 1.265 required 1.214
  func    slack 0.052 from ring_wr_data[48]/Q clk 0.860 to u_capture_ring.u_ring1.u_macro/A_DIN[48] clk 0.877 arrival 1.241 required 1.190
  func    slack 0.054 from u_frame_queue.head_header1[14]/Q clk 0.817 to u_frame_queue.u_queue1.u_macro/A_DIN[14] clk 0.871 arrival 1.276 required 1.221

Each sits at the repair's hold margin of 0.05 ns, on SRAM data pins with
about 0.3 ns of hold time.

Stricter antenna run
~~~~~~~~~~~~~~~~~~~~

``make antenna-strict`` on this build's GDS (the kit's antenna deck in a
run-time copy that counts only diodes over 0.16 um2) lists 22 transistor
gates over a ratio of 200, in pairs behind 11 SRAM input pins: five in
queue1, three in queue0, two in history and one in ring0. Two pins, both in
queue1, are over 220, the most that may stand (243.4 and 237.2), so the
target fails. The previous closing run's GDS gave 28 gates, six over 220.
Signoff's antenna check passes every net, and the kit's own antenna deck,
run unchanged on the same GDS, reports 0 items. A diode beside each macro
input before global routing is the likely fix; it was not tried.

clean-7a0c6f0, the previous closing run
---------------------------------------

A clean clone of commit 4d95146 started at 02:25 on 2026-12-23. Before its
sign-off step the clone was moved to commit 7a0c6f0, which changes only
signoff/pending (the record row removed); no make rule reads that file. The
flow ended at 04:33 and the sign-off command at 05:51. Every tool line from
synthesis to the final database equals that of clean-b3e0552 below, and the
sign-off report's 139 figures are equal except the bench's simulation time.

Verdict and check lines::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  structure    7 of 7 items passed, 31 s
  PASS  placement    3 of 3 items passed, 61 s
  PASS  bench        16 of 16 items passed, 90 s
  PASS  antenna      1 of 1 items passed, 94 s
  PASS  grid         11 of 11 items passed, 159 s
  PASS  equiv        6 of 6 items passed, 166 s
  PASS  crossings    22 of 22 items passed, 175 s
  PASS  parasitics   3 of 3 items passed, 207 s
  PASS  electrical   37 of 37 items passed, 211 s
  PASS  slack        78 of 78 items passed, 216 s
  PASS  coverage     3 of 3 items passed, 220 s
  PASS  corners      18 of 18 items passed, 221 s
  OPEN  routing      5 of 6 items passed, 497 s
  PASS  clocks       35 of 35 items passed, 593 s
  PASS  constrained  33 of 33 items passed, 593 s
  PASS  exceptions   3 of 3 items passed, 685 s
  PASS  sdc          44 of 44 items passed, 713 s
  PASS  macros       15 of 15 items passed, 1257 s
  PASS  lvs          24 of 24 items passed, 1536 s
  PASS  power        5 of 5 items passed, 1941 s
  PASS  ir           2 of 2 items passed, 3154 s
  PASS  rtl          7 of 7 items passed, 3350 s
  PASS  gatesim      22 of 22 items passed, 3359 s
  OPEN  mutants      1 of 2 items passed, 4028 s
  PASS  drc          3 of 3 items passed, 4660 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN makalu (not signed off): 29 passed; open: mutants, routing; not applicable: frozen, levels, faults

The two open items are the two rows of signoff/pending: routing's
top_layer item (the same 32 bond-pad ports on TopMetal2 as below, a fault
of the check) and the control mutants (13 of 20, the same seven
survivors). The figures of runs/signoff.csv were then written from this
build by ``signoff run signoff/makalu.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
(19 figures), and the release bars are in runs/release-1.0.rst.

Our final checks on this build passed with the figures of the table under
clean-b3e0552 below (floorplan and scan 10 of 10, scan shift 8 of 8, BIST 6
of 6 runs, reset 0 of 28 unknown, current density VDD and VSS under 70%,
hold buffers 1.26%), and the planted keep-out wire failed the floorplan
check as it must (9 passed, 1 failed on the bad copy). ``make signoff``
exited 0.

clean-b3e0552
-------------

A clean clone of commit de58045 started at 00:17. Before its routing stage
ended, the clone was updated to commit b3e0552, which changes only
flow/makalu/eco.tcl (no pin swaps, reconnected cells, the split step), so
that both ECO rounds ran with that script. The flow ended at 02:16 and the
sign-off command at 03:38; our own final checks followed.

Stage times at 8 threads: clock tree 171 s, route 3,052 s, extraction 36 s,
ECO round one 1,437 s, extraction 38 s, round two 997 s, finish 120 s, fill
790 s, views under a minute.

Tool lines::

  SYNTH logic_cells 35219 logic_area_um2 552980.1 buffers_and_ties 5653 buffer_area_um2 47513.7
  PLACE cells 42220 cell_area_um2 688959 wns_ns 0.059 tns_ns 0.000 hold_ns -0.573
  SCAN flops 5610 chains 8 lockup_latches 1 tap_ties 99
  CTS setup_slow_wns_ns 0.084 setup_slow_tns_ns 0.000 hold_slow_ns 0.136 hold_fast_ns 0.023 hold_fast_tns_ns 0.000
  CTS cell_area_um2 784880 hold_buffers 465 hold_buffer_area_um2 7593 hold_buffer_pct 0.97
  ROUTE overflow 0
  ROUTE drc_violations 0 antenna_nets 2 diodes 293
  ECO_BEFORE setup_slow_wns_ns -0.009 setup_slow_tns_ns -0.009 hold_slow_ns -0.038 hold_fast_ns -0.047 hold_fast_tns_ns -0.376
  ECO added 95 (sg13g2_antennanp 34, sg13g2_dlygate4sd3_1 52, sg13g2_buf_1 9)
  ECO resized 3 moved 80 reconnected 114 removed 0 antenna_buffers 0 split_drivers 0
  ECO rerouted_nets 522 drc_violations 0 antenna_nets 0
  ECO2_BEFORE setup_slow_wns_ns 0.082 setup_slow_tns_ns 0.000 hold_slow_ns 0.097 hold_fast_ns -0.029 hold_fast_tns_ns -0.029
  ECO2 added 4 (sg13g2_dlygate4sd3_1 1, sg13g2_buf_1 2, sg13g2_antennanp 1)
  ECO2 resized 0 moved 4 reconnected 10 removed 0 antenna_buffers 0 split_drivers 0
  ECO2 rerouted_nets 15 drc_violations 0 antenna_nets 0
  FINAL setup_slow_wns_ns 0.082 setup_slow_tns_ns 0.000 hold_slow_ns 0.176 hold_fast_ns 0.050 hold_fast_tns_ns 0.000
  FINAL cell_area_um2 787368 antenna_nets 0 hold_buffers 607 hold_buffer_area_um2 9912 hold_buffer_pct 1.26

The first round met setup without pin swaps (two cells sized up) and left
one hold endpoint at -0.029 ns after its reroute; the second round met it.
The split step found nothing to do in either round.

Sign-off check lines::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  placement    3 of 3 items passed, 85 s
  PASS  antenna      1 of 1 items passed, 86 s
  PASS  bench        16 of 16 items passed, 128 s
  PASS  grid         11 of 11 items passed, 168 s
  PASS  equiv        6 of 6 items passed, 183 s
  PASS  crossings    22 of 22 items passed, 187 s
  PASS  parasitics   3 of 3 items passed, 201 s
  PASS  electrical   37 of 37 items passed, 204 s
  FAIL  slack        78 of 84 items passed, 232 s
  PASS  corners      18 of 18 items passed, 232 s
  PASS  coverage     3 of 3 items passed, 255 s
  PASS  constrained  33 of 33 items passed, 466 s
  PASS  clocks       35 of 35 items passed, 466 s
  PASS  exceptions   3 of 3 items passed, 466 s
  PASS  sdc          44 of 44 items passed, 466 s
  OPEN  routing      5 of 6 items passed, 1119 s
  PASS  lvs          24 of 24 items passed, 1860 s
  PASS  power        5 of 5 items passed, 2466 s
  PASS  macros       15 of 15 items passed, 2824 s
  PASS  ir           2 of 2 items passed, 2926 s
  PASS  rtl          7 of 7 items passed, 2983 s
  PASS  gatesim      22 of 22 items passed, 3086 s
  OPEN  mutants      1 of 2 items passed, 4462 s
  PASS  drc          3 of 3 items passed, 4636 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       21 of 22 items passed, 0 s
  SIGNOFF FAIL makalu (not signed off): 27 passed; failed: slack, record; open: mutants, routing; not applicable: frozen, levels, faults
  figures: ... cell_area_um2=7.8915e+05 wire_length_um=2.4901e+06 power_mw=52.035 period_ns=8.695 setup_slack_ns=0.081998 hold_slack_ns=0.050406 ...

Every timing item passed. slack and record failed only on rows of
signoff/pending with nothing left under them (six slack rows written for
the misses of clean-530a0a2, and the record row, since every figure lay
within the record check's bounds of the recorded ones). Commit 4d95146
removed the slack rows and commit 7a0c6f0 the record row. routing stays
open on its tool row and mutants on the control bar (below).

The routing tool row
~~~~~~~~~~~~~~~~~~~~

The top_layer item lists 32 nets above Metal5, each a signal port on
TopMetal2 at its bond pad::

  fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 1723.000 105.000 um, irq on TopMetal2 at 2355.000 1501.000 um, rst_n on TopMetal2 at 1834.000 105.000 um, sample_data[0] on TopMetal2 at 105.000 724.000 um, sample_data[1] on TopMetal2 at 105.000 835.000 um and 27 more

The chip has 32 signal pads, and our floorplan check on the final database
reads ``PASS layers: signals on Metal1 to Metal5``. The row stays true with
signoff 1.6d.

Our final checks
~~~~~~~~~~~~~~~~

=========================  =====================================================================
check                      result
=========================  =====================================================================
floorplan and scan         10 of 10; utilization 52.5% (core edge for 52%: 1,767 um)
scan shift, final netlist  8 of 8 chains, 701 or 702 cycles as the chain file says
BIST through the TAP       6 of 6 runs as expected, 654 tck, 5,125 clk cycles; planted faults
                           found at history 300, context 41, queue1 450
reset, four-state          0 of 28 unknown on RTL and final netlist
current density at 1.25x   VDD worst 20.7% (Metal1), VSS worst 32.5% (TopVia1), limit 70%
hold buffers               607 cells, 1.26% of standard-cell area
=========================  =====================================================================

Static drop over the full-load window of the workload, from the sign-off ir
logs (52.0 mW): VDD 0.62% (7.44 mV), VSS 0.73% (8.79 mV), against the
locked 1.6%. The drop scales with the current, so at 1.25 times that power
it is 0.78% and 0.91%, against the specification's 2%.

Clock trees
~~~~~~~~~~~

From ``make clock-report`` on 8_final.odb with its extraction, one session
a mode and corner. Latency is the late arrival at a register or macro clock
pin; the table repeats for each mode, since the modes only hold pins
constant::

  clock    mode     corner  sinks macro     min     max    mean    skew   flops ports  p.skew   p.off
  clk      func     slow     5585     8   1.864   2.413   2.060   0.549   0.549     0       -       -
  clk      func     fast     5585     8   0.787   1.057   0.883   0.270   0.270     0       -       -
  clk      shift    slow     5585     8   1.864   2.413   2.060   0.549   0.549    23   0.162   0.085
  clk      shift    fast     5585     8   0.787   1.057   0.883   0.270   0.270    23   0.076   0.038
  spi_sclk func     slow       34     0   0.784   0.799   0.795   0.015   0.015     3   0.001   0.004
  spi_sclk func     fast       34     0   0.316   0.331   0.326   0.015   0.015     3   0.001   0.004
  tck      func     slow       99     0   0.913   0.984   0.927   0.071   0.071     9   0.071   0.057
  tck      func     fast       99     0   0.375   0.409   0.387   0.034   0.034     9   0.034   0.022

The clk skew of 0.549 ns at slow is one branch: the demodulator's clock gate
(807 sinks) arrives at 2.295 to 2.413 ns, against 1.864 to 2.162 ns for
every other branch and 1.953 to 2.058 ns for the 1,989 free registers. The
tree stage had already hung that gate on a trunk net 0.2 ns later than its
target (``CTS u_core.u_demodulator.u_clock_gate.u_cell on
clknet_1_1_0_clk_core_regs, 1.533 ns for 1.329 ns``): no trunk net close
enough arrives early enough for a branch that deep. It costs setup on the
paths from other branches into the demodulator and helps those out of it;
the worst setup paths below run inside the demodulator's branch. Feeding
that gate from the root is left open; it was not tried.

Hold at the lockup latch and where the clk and spi_sclk trees meet in
shift, at fast::

  shift   fast  scan_lockup_4 into slack 0.121 from u_frame_queue.read_ptr[8]/Q clk 0.860 to scan_lockup_4/D clk 0.860
  shift   fast  scan_lockup_4 out slack 20.886 from scan_lockup_4/Q clk 0.860 to u_host_spi.u_shift.in_shift[0]/SCD spi_sclk 0.330
  shift   fast  clk spi_sclk slack 0.642 from u_host_spi.tx_toggle/Q clk 0.863 to u_host_spi.u_shift.u_tx_sync.stage1/D spi_sclk 0.325
  shift   fast  spi_sclk clk slack 0.347 from u_host_spi.rx_toggle/Q spi_sclk 0.316 to u_host_spi.u_regs.u_rx_sync.stage1/D clk 0.858

Worst paths
~~~~~~~~~~~

Setup at slow (func; capture and bist give the same three)::

  func    slack 0.082 from u_demodulator.u_datapath.a_valid/Q clk 2.334 to u_demodulator.store_word1[17]/D clk 2.320 arrival 10.244 required 10.326
  func    slack 0.083 from u_demodulator.scan_index[1]/Q clk 2.321 to u_demodulator.candidate_pointer[0]/D clk 2.315 arrival 10.254 required 10.337
  func    slack 0.095 from u_demodulator.scan_index[1]/Q clk 2.321 to u_demodulator.candidate_pointer[1]/D clk 2.335 arrival 10.264 required 10.359

Both run inside the demodulator: the datapath's valid flag fans out through
a buffer tree to the store-word compare, and the scan index through the
8-way read-pointer mux and the overrun compare (runs/final.rst). Logic
depth limits them, not the clock. In shift the worst setup is the reset
recovery from rst_n (2.343 ns).

Hold at fast (func and shift give the same endpoints)::

  func    slack 0.050 from context_dout[61]/Q clk 0.865 to u_demodulator.store_word2[62]/SCD clk 0.980 arrival 0.929 required 0.878
  func    slack 0.051 from u_scheduler.s3_write[0]/Q clk 0.862 to ctx_synced[3]/SCD clk 0.980 arrival 0.930 required 0.879
  func    slack 0.051 from u_frame_queue.head_header1[1]/Q clk 0.864 to u_frame_queue.u_queue1.u_macro/A_DIN[1] clk 0.867 arrival 1.302 required 1.250

Each sits at the repair's hold margin of 0.05 ns: scan-data pins that the
late demodulator branch captures 0.115 ns after their launch, and an SRAM
data pin with 0.31 ns of hold time.
