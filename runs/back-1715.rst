Back end on the stitched 1,715 um core
======================================

The stitched database of the 1,715 um core (8 chains of 698 to 699 flops, one
lockup latch) went through the clock tree, routing, the post-route repair,
streaming, seal ring, fill and views, all at 4 threads (``make cts route
finish views CTS_INPUT=.../5_scan.odb``). Two runs decided the flow: a first
one with the flow as it stood after the 1,710 um trials, and a second one
with the changes below.

First run
---------

Tool lines::

  CTS setup_slow_wns_ns 0.115 setup_slow_tns_ns 0.000 hold_slow_ns 0.059 hold_fast_ns 0.012
  ROUTE_REPAIRED setup_slow_wns_ns -0.681 setup_slow_tns_ns -76.278 hold_slow_ns 0.067 hold_fast_ns 0.051
  ROUTE drc_violations 0 antenna_nets 0 diodes 320
  FINAL setup_slow_wns_ns -0.044 setup_slow_tns_ns -0.211 hold_slow_ns -0.051 hold_fast_ns -0.090

Sign-off gave the same slack to the picosecond. Hold failed at the SRAM data
inputs at the fast corner (37 endpoints, ring1 ``A_DIN`` and queue1 ``A_DIN``),
where the macro's hold time is 0.33 ns. Global routing had met them at
+0.051 ns, because the estimates used one set of wire values for both
corners while sign-off scales capacitance by 0.88 at the fast corner. DRC
found only 16 TopVia2 markers at the pad straps, and LVS passed.

Changes
-------

- The estimates at the tree and at global route scale the platform's
  capacitance per corner, 1.12 slow and 0.88 fast, as sign-off does.
- With the slow corner heavier, setup repair after the tree strung 31
  buffers in series into ``det_tick[16]`` and stopped at -0.462 ns. Chains of
  four or more of its buffers are now removed and setup repaired again
  without buffering: +0.101 ns.
- The final stage extracts the routed database in a session of its own
  (extraction rewrites wires, and detailed routing then stops with
  DRT-1010), repairs slew, capacitance and hold on the extracted wires,
  routes the touched nets again with up to three antenna rounds, and
  extracts once more.

Second run
----------

Tool lines::

  CTS 31 buffers in chains removed
  CTS_SETUP setup_slow_wns_ns 0.101 setup_slow_tns_ns 0.000 hold_slow_ns -0.490 hold_fast_ns -0.239
  Metal2          295989         95077           32.12%             0 /  0 /  0
  Total          2527812        327563           12.96%             0 /  0 /  0
  ROUTE_REPAIRED setup_slow_wns_ns -0.786 setup_slow_tns_ns -143.247 hold_slow_ns 0.218 hold_fast_ns 0.051
  ROUTE drc_violations 0 antenna_nets 2 diodes 288
  [INFO RSZ-0038] Inserted 4 buffers in 9 nets.
  [INFO RSZ-0032] Inserted 47 hold buffers.
  FINAL hold repair rerouted 251 nets, drc_violations 0
  FINAL setup_slow_wns_ns 0.164 setup_slow_tns_ns 0.000 hold_slow_ns 0.236 hold_fast_ns 0.038
  FINAL cell_area_um2 782059 antenna_nets 1 hold_buffers 669 hold_buffer_area_um2 10925 hold_buffer_pct 1.40

================================  ============  ============  ==============
figure                            first run     second run,   second run,
                                                before repair after repair
================================  ============  ============  ==============
setup WNS, slow (ns)              -0.044        +0.164        +0.164
setup TNS, slow (ns)              -0.211        0             0
hold, slow (ns)                   -0.051        +0.008        +0.236
hold, fast (ns)                   -0.090        -0.063        +0.038
global-route overflow             0             0             0
router DRC markers                0             0             0
antenna nets                      0             2             1
hold buffers (% of cell area)     1.25          1.30          1.40
clk latency, slow (ns)            2.03 to 2.74  2.13 to 2.89  2.13 to 2.89
================================  ============  ============  ==============

Stage times of the second run: tree 121 s, routing 2,816 s, extraction
467 s, final repair and extraction about 2,300 s, streaming 10 s, seal ring
5 s, fill about 300 s, top-metal fill 7 s, each timing view 12 s. Routing
and the final repair are mostly detailed routing and its antenna rounds.

The post-route repair moved the antennas again: 11 nets after its routing,
then 3, 2 and 1 after three rounds. The last net runs on Metal2 into an SRAM
pin on the west face of a queue macro, where the rows stop 40 um from the
pin.

Sign-off
--------

Sign-off ran timing and layout, then DRC and LVS, on the second run's
database and GDS (``-D build=...``, 4 cores, 12 and 37 minutes). Its slack
equals the flow's own extraction::

  setup_slack_ns 0.164256
  hold_slack_ns 0.037633
  clock_skew_ns 0.83501  port_skew_ns 0.6442549292929293  clock_slew_ps 63.624
  power_mw 49.632924756695466  ir_drop_pct 0.6555
  PASS  lvs          25 of 25 items passed, 1101 s
  fail rule/TV2.a: 8 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm'
  fail rule/TV2.b: 8 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm'

Setup and hold pass in every mode at every corner, and so do clocks, power,
drop, grid, macros, placement, constraints and LVS. What fails:

- antenna: the one Metal2 net into queue0 ``B_DIN[15]`` (ratio 241 against
  200);
- electrical: five history ``A_BIST_DIN`` pins at 0.625 ns against 0.595 ns,
  all on one march data net that an ``sg13g2_buf_1`` drives with 7 loads, and
  two nets just over their capacitance (``fanout5025``, also a ``buf_1`` with
  7 loads, 305 fF against 300, and ring1 ``A_DOUT[43]`` 66.3 fF against 64).
  The post-route ``repair_design`` warned that it had no estimated parasitics
  (EST-0027) and left them;
- DRC: 16 TopVia2 markers where the pad straps of the grid script meet the
  core ring, every other rule clean, fill and density included;
- routing: the 32 signal ports lie on the bond pads' TopMetal2.

Not checked here: the function, logic and project groups, which the whole
sign-off run covers.
