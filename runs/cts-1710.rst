Clock tree at a 1,710 um core
=============================

The first clock tree ran on the placed database of the 1,710 um core
(unstitched, 41,983 cells), with leaf clusters of 8 sinks, a 60 um cluster
diameter and a buffer every 100 um (``make cts``, 4 threads). Setup and hold
repair closed afterwards, but the tree itself was unbalanced.

Tool lines::

  [INFO CTS-0011]  Clock net "clk_core" for macros has 30 sinks.
  [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1983 sinks.
  [INFO CTS-0010]  Clock net "u_core.u_demodulator.gclk" has 807 sinks.
  [INFO CTS-0033] Balancing latency for clock clk
  [INFO CTS-0036]  inserted 0 delay buffers
  CTS_BUILT setup_slow_wns_ns -3.921 setup_slow_tns_ns -375.997 hold_slow_ns -0.733 hold_fast_ns -0.333

The tree builder treats the 30 clock gates as macro sinks and hangs them on a
shallow tree of their own (4 levels), while the free registers get an H-tree
of 11 to 12 levels. Each gate then gets its own tree, and these differ
widely: 807 registers behind the demodulator gate took 9 levels after the
gate, 42 behind a lane's product gate only 2. The latency balancer inserted
nothing. At the slow corner the demodulator's registers were clocked at
3.20 ns and the free registers at 2.72 ns, and across the design the
latencies reported ran from 1.07 to 3.33 ns. Repair hid this (setup +0.024
ns, hold +0.046 ns), but a 2 ns spread would have cost hold buffers on every
scan hop between a gated and a free register once the chains were stitched.

The fix keeps the tree builder's trees and moves each gate. After the tree is
built, the mean arrival of the free registers is taken as the target, and
each gate's own branch latency (gate pin to its registers' mean) is
measured. The gate then moves onto the register tree, within 400 um of it,
at the net whose arrival plus that branch latency comes nearest the target,
and the gates' old tree is removed. The SRAM clock pins are taken off the net
before the tree is built and joined to the register tree after it, each by a
buffer fed from the net that feeds the nearest leaf buffer, so the macros see
the registers' latency.

A second run moved the trunk buffers from 100 um to 200 um apart, which
shortened the register tree from 11 or 12 levels to 8 or 9.

================================  ==============  ==============  ==============
figure                            stock tree      gates moved     gates moved,
                                  100 um          100 um          200 um
================================  ==============  ==============  ==============
free register latency (slow, ns)  2.72 (a)        2.69            2.43
clk register latency (slow, ns)   up to 3.33      2.28 to 2.97    2.03 to 2.74
clk register latency (fast, ns)   not measured    not measured    1.10 to 1.47
hold buffers after repair         724             425             339
hold buffer area (% of cells)     1.54            0.91            0.73
setup WNS after repair (ns)       +0.024          +0.085          +0.076
================================  ==============  ==============  ==============

(a) One free register's arrival from the path report. The stock run's
latency report mixed both corners, so its spread is not given per corner.

On the stitched database of the 1,715 um core, the same script moved the same
30 gates, split 7 clock nets that the tree builder had left with up to 16
loads, and closed setup at +0.115 ns with 489 hold buffers (1.03% of the cell
area), the chain heads' shift hold included.

Not checked here: the clock slew limit and the skew at the port registers,
which sign-off judges after routing.
