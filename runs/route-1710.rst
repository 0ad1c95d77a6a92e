First routing at a 1,710 um core
================================

The clock tree database of the 1,710 um core (before scan stitching) was
routed with the signals on Metal1 to Metal5, global-route reductions of 0.8,
0.65, 0.5, 0.15 and 0.15 on Metal1 to Metal5, antenna repair at global route,
plain fill cells ahead of detailed routing and up to two rounds of antenna
repair after it (``make route``, 4 threads, 30 minutes).

Tool lines::

  Metal1          108680         12271           11.29%             0 /  0 /  0
  Metal2          295278         88482           29.97%             0 /  0 /  0
  Metal3          500321        108009           21.59%             0 /  0 /  0
  Metal4          720707         72291           10.03%             0 /  0 /  0
  Metal5          878765         16393            1.87%             0 /  0 /  0
  ROUTE_GLOBAL setup_slow_wns_ns -0.708 setup_slow_tns_ns -56.922 hold_slow_ns -0.338 hold_fast_ns -0.131
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 161 net violations.
  ROUTE drc_violations 0 antenna_nets 2 diodes 322
  FINAL setup_slow_wns_ns -0.272 setup_slow_tns_ns -1.108 hold_slow_ns -0.018 hold_fast_ns -0.084

Global routing had no overflow and used 12% of the resources, so the
routing layers were not the limit. Detailed routing converged to no
violation in six iterations. After it 161 nets broke an antenna rule although
global routing had repaired them all, and two rounds of repair left two nets
into the queue macros' B_BM pins on Metal2 (ratio 239 and 235 against 200).

The final database was extracted with the kit's rules, capacitance scaled by
1.12 and 0.88 at the slow and fast corners as sign-off does. A trial sign-off
of timing and layout on it (``--only`` timing and layout checks but power and
drop) found these classes:

- setup: frame queue ``request_rd_ptr`` to queue1 ``A_DIN`` (-0.272 ns), a
  path that the RTL has since registered;
- hold at the SRAM data inputs (-0.084 ns fast). A single hold repair at
  global route had met +0.052 ns, and the legalization of its buffers and the
  rerouting of their nets took it back to -0.165 ns;
- hold in shift mode from ``sample_data`` (-1.45 ns slow), which the flow's
  SDC hides by cutting hold on the sample bus;
- fanout 16 on seven upper clock buffers of the small trees, and 16 SRAM
  ``DOUT`` nets over their 64 fF limit after extraction;
- ports above Metal5: the bond pad pins on TopMetal2;
- the two antenna nets, and the scan inputs, which were not stitched yet.

The flow changed as follows: two rounds of hold repair at global route, each
legalized and rerouted; hold timed again on the sample bus into the scan
inputs and between clk and spi_sclk; clock nets split to 8 loads after the
tree; ``repair_design`` with 20% slew and capacitance margins at global
route; a third antenna round after detailed routing. The next run is the
stitched database.

Not checked: power, drop, LVS and the detailed-route antennas against the
kit's stricter deck.
