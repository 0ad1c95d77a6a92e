First full pass: clock trees, routing, GDS and sign-off
=======================================================

The RTL of commit 44cd60c went through every stage at a 1,715 um core with
8 threads (``make finish THREADS=8``), then through the whole sign-off command
(``signoff run signoff/makalu.toml -j 6``). The scripts were those of commit
ee43f68.

Tool lines::

  SYNTH logic_cells 34941 logic_area_um2 550736.3 buffers_and_ties 5525 buffer_area_um2 46352.5
  PLACE cells 41935 cell_area_um2 686549 wns_ns 0.129 tns_ns 0.000 hold_ns -0.579
  SCAN flops 5601 chains 8 lockup_latches 1 tap_ties 99
  CTS 8 clock nets split to 8 loads at most
  CTS setup_slow_wns_ns 0.110 setup_slow_tns_ns 0.000 hold_slow_ns 0.092 hold_fast_ns 0.025 hold_fast_tns_ns 0.000
  ROUTE overflow 0
  ROUTE_GLOBAL setup_slow_wns_ns -0.766 setup_slow_tns_ns -91.632 hold_slow_ns -0.265 hold_fast_ns -0.077
  ROUTE drc_violations 0 antenna_nets 2 diodes 319
  FINAL setup_slow_wns_ns -0.342 setup_slow_tns_ns -2.818 hold_slow_ns -0.070 hold_fast_ns -0.104
  FINAL cell_area_um2 779702 antenna_nets 2 hold_buffers 593 hold_buffer_area_um2 9683 hold_buffer_pct 1.24

Setup was met after the clock tree (+0.110 ns) and missed by 0.342 ns on
the extracted routed database. The worst path runs from the demodulator's
scan index through the 8-way read-pointer mux, the 10-bit distance and the
overrun compare into candidate_pointer. The overrun test that the replay
model asked for (commit b7cab3f) put the compare on this path, and the
placement-stage repair met it only with placement wires. The fix is to
register the scanned distance, an RTL change for the next pass, or an ECO
that sizes the path.

Hold missed by up to 0.104 ns at the fast corner from the frame queue's
head registers into queue1's A_DIN. The hold repair at global route met
+0.051 ns, and detailed routing took it back. Both are for an ECO stage on
the routed database, which this pass did not run.

Utilization grew from 52.1% at placement to 55.1% on the routed database,
as repair, clock trees and hold buffers added 14% of cell area. Our own
check gives a 1,763 um core for 52% on the routed area.

The sign-off verdict and its failing items are in signoff/pending, each
with its figure. Our own checks on the final netlist and database:

====================  ==========================================================
check                 result
====================  ==========================================================
scan shift            8 of 8 chains, 700 or 701 cycles each as the chain file says
BIST through the TAP  5,125 cycles, no fail flag; planted history address 300 found
four-state reset      0 of 28 unknown on RTL and netlist
hold buffers          593 cells, 1.24% of cell area
floorplan and scan    9 of 10; utilization 55.1% against 52 +- 3
====================  ==========================================================

An earlier run of the same flow without the clock-fanout split and the
shift-mode hold timing had shown fanout 16 on seven clock buffers and hold
misses of 1.65 ns in shift from sample_data; both are gone here.
