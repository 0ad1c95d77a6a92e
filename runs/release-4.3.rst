Release 4.3
===========

Release 4.3 is a new layout of release 4.1's RTL (VERSION 0x06, IDCODE
0x65742001). Its core edge is 1,808 um, its pin-edge rows stop 3 um from the
macros, and the sign-off bench plays the claims run in two parts.

Cause
-----

- DRC NW.b1. Release 4.2's pin-edge rows stopped 2 um from the macros. The
  macro's NWell reaches 0.225 um past its pin edge and a row cell's 0.24 um
  past the cell, which left 1.635 um of PWell beside the ring banks against
  1.8 um. Run clean-83dabea's sign-off failed drc at 207 places there (the
  queue banks' rows, 2.34 um off, passed).
- Utilization. The core edge of 1,760 um was sized for the cells at the
  scan stage. The clock trees, repairs, hold buffers and antenna diodes add
  about 105,000 um2, and release 4.2's final database read 55.4% of the core
  less the keep-out, over the 52 +- 3% band. The locked die-area goal held
  the core edge to 1,767 um. It is now the requirement's own utilization
  goal, 49 to 55%.
- gatesim. The final netlist's claims run gave no verdict within gatesim's
  time-out. Gatesim waits 20 minutes a run times patience, 80 minutes at a
  patience of 4 (its message prints the 20). On release 4.2's final netlist
  one case took 30 to 40 times its time on the RTL (follow_edge 179 s against
  4.7 s, narrow_top 107 s against 3.8 s), and the whole run is 268 s on the
  RTL.

Fix
---

- Commit 19f3237 sets pin_row_gap to 3 um. The rows beside the ring banks
  now start 3.06 um from the macro (544.80 um), which leaves 2.595 um of
  PWell. The queue banks' rows end 3.36 um from theirs, history's start
  5.22 um and context's end 3.36 um away.
- CORE_EDGE is 1,808 um (flow/flow.mk). The floorplan check holds the scan
  stage as well as the final database to the band, so the edge has to
  leave both inside it. At 1,814 um, the edge that the check gives for 52%
  on the final database, the scan stage read 48.9% (run stopped after its
  first post-route round). At 1,808 um the scan stage reads 49.1% and the
  final database 52.4%. The die is 2,508 um square.
- The claims run has two parts (+part=1 and +part=2), each about 130 s on
  the RTL, as two runs of the sign-off bench, which allows twelve. They come
  first in the bench's list, since gatesim starts its runs in that order. On
  the RTL they queue the same 67 records as the whole run. On release 4.2's
  final netlist each part passed from seed 1, alone on the machine, in
  4,117 s and 4,032 s. Runs beside the rest of sign-off took up to twice
  their time alone in release 4.2's run, so patience is 10, which gives a
  gatesim run 200 minutes.

Layout
------

Run clean-82c45f4: the flow from synthesis (``make THREADS=12
build/makalu/8_final.gds``) in a work tree of 82c45f4, from 15:01 to 16:22
on 2026-12-27. The tree was moved to ab32117, whose flow inputs are the
same, before the views and sign-off.

========================  ======================  ======================
figure                    clean-83dabea (4.2)     clean-82c45f4 (4.3)
========================  ======================  ======================
core edge                 1,760 um                1,808 um
die                       2,460 um                2,508 um
placement                 47,127 cells            47,136 cells
utilization, scan stage   51.9%                   49.1%
setup at global route     -0.818 ns (repaired)    -0.928 ns (repaired)
setup before round 1      +0.079 ns               +0.056 ns
final setup (slow)        +0.122 ns               +0.103 ns
final hold (fast)         +0.050 ns               +0.050 ns
cell area                 864,505 um2             863,923 um2
hold buffers              711 (1.34%)             735 (1.39%)
utilization, final        55.4%                   52.4%
routing violations        0                       0
========================  ======================  ======================

Stage times at 12 threads: floorplan to tree 10 minutes, routing 1,827 s,
the three post-route rounds 682, 594 and 299 s, finish 115 s and the fill
558 s.

::

    FINAL setup_slow_wns_ns 0.103 setup_slow_tns_ns 0.000 hold_slow_ns 0.220 hold_fast_ns 0.050 hold_fast_tns_ns 0.000
    FINAL cell_area_um2 863923 antenna_nets 0 hold_buffers 735 hold_buffer_area_um2 12002 hold_buffer_pct 1.39
    PASS utilization: 52.4% (cells 876181 um2, macros 802097 um2, core 3266189 um2 less the keep-out), core edge for 52%: 1814 um

Sign-off
--------

``signoff run signoff/makalu.toml -j 12 --record`` at d46521a, from 16:30
to 18:31, after ``make finish views`` and ``make picture`` at ab32117. These
are the steps of ``make signoff`` with ``--record``, since the die and core
areas moved by 4 and 6% against runs/signoff.csv. A first start at ab32117
failed rebuilt within a minute, since doc/scan_chains.txt still held release
4.1's order; d46521a commits this layout's order, and the run was started
again.

::

    PASS  drc          3 of 3 items passed, 4628 s
    PASS  lvs          23 of 23 items passed, 5277 s
    PASS  gatesim      24 of 24 items passed, 6879 s
    OPEN  mutants      1 of 2 items passed, 7220 s
    OPEN  routing      5 of 6 items passed, 1066 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN makalu (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, levels, faults, record

- drc has no NW.b1 marker, so the 3 um rows hold the kit's PWell width.
- gatesim ran every run of the bench on both netlists from three random
  starts and from all ones. The claims run's parts took 3,441 to 3,902 s on
  the final netlist and 572 to 667 s on the synthesized one.
- electrical 37 of 37, slack 78 of 78, equiv 6 of 6, rtl 7 of 7, power
  57.50 mW, ir 0.72% on VSS and 0.63% on VDD against 1.6%, coverage 98.6%
  of lines and 97.3% of branches, and the utilization goal 52.39%.
- routing is open on its 'tool:' row (the 32 bond pads on TopMetal2
  counted as nets above Metal5), as before.
- mutants reads 25 of 30 over all modules and 14 of 20 in control. The
  command now proves mutant 3 (the alternate start never reset)
  equivalent, and mutant 30 (claimed[2] stuck at 0 in the clear of the
  alternate) survives in its place. The alternate-bin proof gained the
  assertion that shows mutant 30 harmless, and the pending row names it.
  The run printed the row's earlier text.
- record wrote runs/signoff.csv, so this run compared nothing.

What was not run: the release bars (``signoff run --release``), which fail
while tool rows are open, and the whole CI on these commits. The CI flow
steps (``make flow-ci``) passed on a clean clone of d46521a, with the scan
stage at 49.1%, and the sign-off bench passed on the RTL.
