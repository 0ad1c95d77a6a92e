Clock skew at the tree stage
============================

Sign-off of the 1,715 um database read a clk skew of 0.835 ns at the slow
corner. We took it apart on the baseline's tree of the 1,760 um core (commit
f374004) with ``make clock-report`` on 6_cts.odb, with placement estimates,
one mode and corner a session. There the clk registers and SRAM clock pins
spread from 2.300 to 2.899 ns at slow (0.599 ns) and from 1.111 to 1.465 ns
at fast. The tree stage's own ``report_clock_latency`` gave 0.848 ns, since it
sets the early (derated) arrival of the first sink against the late one of
the last. Our figures use late arrivals only.

Cause
-----

The pad and the trunk above the first branch are common to every clk sink,
so they add latency (0.8 ns at slow from the pad to the root buffer, over a
1,377 um net) but no skew. The spread came from the steps after the tree
builder:

- The clock gates were wired straight onto trunk nets up to 400 um away. Six
  lane gates on ``clknet_2_1_0_clk_core_regs`` (579 um of net) and three on
  ``clknet_1_0_1`` made that half of the tree late: its level-3 nets arrived
  at 2.126 to 2.131 ns against 2.012 to 2.080 ns elsewhere, and its leaves
  0.1 ns later than the rest. The gate choice was also made on arrivals that
  these loads then changed, so the branch means ended from 2.367 to 2.810 ns
  against a target of 2.538 ns.
- The tree builder left 39 registers on the nets that feed the leaf
  buffers, one level (about 0.15 ns) ahead of their neighbours. The earliest
  sink of the design, ``read_pointer[67]`` of the demodulator at 2.300 ns, is
  one of them.
- The SRAM clock pins followed the late half: queue0 at 2.899 ns was the
  latest sink, 0.25 ns after the free registers' mean of 2.651 ns.

Fix
---

In flow/makalu/cts.tcl each gate now hangs from its trunk net through an
``sg13g2_buf_8`` placed at the net's driver, so the trunk carries one pin
instead of the wire to the gate. A second pass measures every gate branch
and moves the buffers that still miss the target by more than 0.05 ns (3 of
30). Each register left above the leaf level gets a leaf-size buffer beside
it. The SRAM tap is now a leaf-size buffer beside the nearest leaf buffer, so
that the tap drives the wire to the macro. We did not run the three changes
apart.

Tool lines of the fixed tree::

  CTS 39 registers above the leaf level get a buffer
  CTS 30 gates fed by a buffer, 3 moved in the second pass
  CTS_BUILT setup_slow_wns_ns -3.522 setup_slow_tns_ns -651.744 hold_slow_ns -0.422 hold_fast_ns -0.240 hold_fast_tns_ns -15.951
  CTS setup_slow_wns_ns 0.105 setup_slow_tns_ns 0.000 hold_slow_ns 0.126 hold_fast_ns 0.018 hold_fast_tns_ns 0.000
  CTS cell_area_um2 783754 hold_buffers 484 hold_buffer_area_um2 7904 hold_buffer_pct 1.01
  ROUTE_REPAIRED setup_slow_wns_ns -0.858 setup_slow_tns_ns -103.911 hold_slow_ns 0.200 hold_fast_ns 0.050 hold_fast_tns_ns 0.000

Both trees started from the baseline's 5_scan.odb at 4 threads. The
baseline's tree rebuilt at 4 threads gave the same CTS lines as its own run at
8 threads. The route stage ran up to its ROUTE_REPAIRED line (global route
and hold repair) and was stopped there. A variant that let a buffered gate
reach a net 800 um away cut the skew further but lost 0.020 ns of setup at
the tree stage, so it was not kept.

Results
-------

Latencies are from ``make clock-report`` on each 6_cts.odb with placement
estimates, in func mode. Port registers are the 23 clk registers on the
sample-bus and status pads in shift mode. Setup is at slow, hold at fast.

=====================================  ==============  ==============  ==============
figure                                 baseline        fix             800 um variant
=====================================  ==============  ==============  ==============
clk insertion, slow (ns)               2.300 to 2.899  2.474 to 2.808  2.471 to 2.708
clk insertion, fast (ns)               1.111 to 1.465  1.205 to 1.403  1.197 to 1.391
skew of all sinks, slow / fast (ns)    0.599 / 0.354   0.334 / 0.198   0.237 / 0.194
skew of flops only, slow / fast (ns)   0.573 / 0.354   0.334 / 0.198   0.237 / 0.194
gate branch means, slow (ns)           2.367 to 2.810  2.479 to 2.770  2.497 to 2.638
SRAM clock pins, slow (ns)             2.659 to 2.899  2.555 to 2.698  2.557 to 2.667
port registers skew, slow / fast (ns)  0.323 / 0.221   0.235 / 0.124   0.164 / 0.126
port offset from mean, slow (ns)       0.228           0.182           0.112
setup WNS at the tree (ns)             +0.103          +0.105          +0.083
hold at the tree, fast (ns)            +0.010          +0.018          +0.003
hold buffers at the tree               724             484             487
setup WNS after global route (ns)      -0.821          -0.858          -0.845
setup TNS after global route (ns)      -101.195        -103.911        -104.788
hold after global route, fast (ns)     +0.050          +0.050          +0.052
hold buffers at global route           9               43              22
global-route overflow                  0               0               0
=====================================  ==============  ==============  ==============

The fix leaves 527 hold buffers against 733 up to global route, with setup
and hold at the tree no worse. Setup after global route reads 0.037 ns
worse, in a stage that reads about 0.8 ns pessimistic and leaves setup to
the post-route repair. We did not trace which paths moved.

The baseline's routed database with its extracted SPEF (7_route.odb, before
the post-route repair) reads less than the estimates, with the same sinks at
the ends::

  clk func slow  1.807 to 2.269 ns, skew 0.462, flops 0.436, port registers in shift 0.258
  clk func fast  0.762 to 0.994 ns, skew 0.232, flops 0.217, port registers in shift 0.129
  clk earliest u_demodulator.read_pointer[67]/CLK 1.807 latest u_frame_queue.u_queue0.u_macro/B_CLK 2.269

What is left and unchecked
--------------------------

- The latest sinks are now the channelizer's integrator branch (864
  registers, mean 2.770 ns at slow): no trunk net within 400 um gives its
  gate an earlier arrival. The 800 um variant fixed that branch.
- Level-6 nets of the tree builder up to 677 um long (``clknet_6_21``,
  ``clknet_6_23``) keep their leaves 0.1 ns after their neighbours.
- The pad net of clk is unbuffered over 1,377 um. It helps put clk 1.3 ns
  after spi_sclk at slow on the routed baseline, and shift times hold from
  spi_sclk into clk, so those paths need delay (0.347 ns left at fast after
  routing).
- Detailed routing, extraction and sign-off were not run on the fixed tree.

Deep gated branches
-------------------

The closing run clean-7a0c6f0 still read a clk skew of 0.549 ns at slow
and 0.270 ns at fast on its final database, and one branch made most of it.
The demodulator's gate drives 807 registers, and its branch arrived from
2.295 to 2.413 ns against at most 2.162 ns for every other branch. We walked
its tree on that run's 6_cts.odb with placement estimates:

- The tree builder had split the branch in two at each of its upper
  levels, so the registers sat six buffers below the gate (1, 2, 4, 8, 32
  and 151 nets a level). The channelizer's integrator gate, with 864
  registers, has four (1, 4, 32, 119). Each level costs about 0.15 ns at
  slow.
- The gate step looked for a trunk net within 400 um of the gate. The
  trunk's first buffers (``clk_core_regs`` at 1.244 ns,
  ``clknet_0_clk_core_regs`` at 1.389 ns) lie 470 to 480 um away, so the
  gate went to ``clknet_1_1_0_clk_core_regs`` at 1.533 ns, where the step
  wanted 1.329 ns::

    CTS u_core.u_demodulator.u_clock_gate.u_cell on clknet_1_1_0_clk_core_regs, 1.533 ns for 1.329 ns

In flow/makalu/cts.tcl a new step takes out the two buffers below any
buffer of a gated branch that drives exactly two, when their loads add up to
8 at most (90 buffers over the 30 gated branches). The gate step now reaches
600 um, and a feed over more than 400 um gets an ``sg13g2_buf_16``. With an
``sg13g2_buf_8`` there, the channelizer's stage gate read 0.156 ns of clock
pin slew at slow; with the buf_16, 0.131 ns. Tool lines of the new tree::

  CTS 90 buffers of two-way splits in gated branches removed
  CTS u_core.u_demodulator.u_clock_gate.u_cell on clk_core_regs, 1.244 ns for 1.441 ns
  CTS 30 gates fed by a buffer, 8 moved in the second pass
  CTS setup_slow_wns_ns 0.085 setup_slow_tns_ns 0.000 hold_slow_ns 0.158 hold_fast_ns 0.011 hold_fast_tns_ns 0.000
  CTS cell_area_um2 781752 hold_buffers 514 hold_buffer_area_um2 8393 hold_buffer_pct 1.07

Both trees below start from the 5_scan.odb of clean-7a0c6f0, at 8 threads,
and the figures come from ``make clock-report`` on each 6_cts.odb with
placement estimates (func, and shift for the port registers). The reach
alone, at 800 um and without the other two changes, was tried on an older
tree and is in the table above. With the collapse and a 600 um reach but a
buf_8 on every feed, skew read 0.330 and 0.251 ns.

=====================================  ==============  ==============
figure (tree stage)                    clean-7a0c6f0   new tree
=====================================  ==============  ==============
clk insertion, slow (ns)               2.391 to 2.977  2.386 to 2.727
clk insertion, fast (ns)               1.153 to 1.462  1.135 to 1.398
skew of all sinks, slow / fast (ns)    0.586 / 0.309   0.341 / 0.263
demodulator branch, slow (ns)          2.811 to 2.977  2.388 to 2.589
free registers' mean, slow (ns)        2.546           2.563
gate branch means, slow (ns)           2.413 to 2.834  2.412 to 2.661
SRAM clock pins, slow (ns)             2.533 to 2.674  2.548 to 2.680
port registers skew, slow / fast (ns)  0.216 / 0.110   0.229 / 0.166
port offset from mean, slow (ns)       0.135           0.139
worst clock pin slew, slow (ns)        0.090           0.131
setup WNS at the tree (ns)             +0.084          +0.085
hold at the tree, fast (ns)            +0.023          +0.011
hold buffers at the tree               465             514
cell area at the tree (um2)            784,880         781,752
=====================================  ==============  ==============

What is left at the tree stage: the demodulator's own branch spans 0.2 ns,
the free registers span 0.22 ns (the latest is ``queue0_dout[19]``), and the
shift-mode port registers spread more than before, within the sign-off
bar.

On the final databases of the two closing runs, with their extraction
(``make clock-report``), the new tree keeps most of its gain:

=====================================  ==============  ==============
figure (final database)                clean-7a0c6f0   clean-4463354
=====================================  ==============  ==============
clk insertion, slow (ns)               1.864 to 2.413  1.846 to 2.090
clk insertion, fast (ns)               0.787 to 1.057  0.770 to 0.921
skew of all sinks, slow / fast (ns)    0.549 / 0.270   0.244 / 0.151
demodulator branch, slow (ns)          2.295 to 2.413  1.856 to 1.966
free registers, slow (ns)              1.953 to 2.058  1.968 to 2.071
port registers skew, slow / fast (ns)  0.162 / 0.076   0.213 / 0.127
port offset from mean, slow (ns)       0.085           0.115
setup WNS, slow (ns)                   +0.082          +0.016
hold WNS, fast (ns)                    +0.050          +0.051
hold buffers                           607             658
=====================================  ==============  ==============

The worst setup path is the same in both runs, from the datapath's a_valid
to store_word1[17] inside the demodulator. Its logic and wires take 7.972 ns
against 7.910 ns before, and the capture clock now comes 0.033 ns before
the launch clock instead of 0.014 ns. Post-route repair stops at its setup
margin of 0.02 ns, which the first ECO round reached from -0.143 ns, so the
slack ends near that margin. The demodulator branch now arrives about
0.1 ns before the free registers.
