Post-route repair in rounds
===========================

Run clean-530a0a2 (``make signoff`` from a clean clone of commit 530a0a2)
ended with one setup and one hold endpoint short at sign-off:

- setup -0.02052 ns at slow, u_demodulator.u_datapath.c3_valid to
  commit_header0[22], in func, capture and bist;
- hold -0.024611 ns at fast, ring_wr_data[52] to ring1 A_DIN[52], in func,
  shift and capture.

The post-route repair (flow/makalu/eco.tcl) had read the routed database's
extraction (ECO_BEFORE setup -0.009, hold at fast -0.047), repaired it, and
rerouted the nets of 171 changed cells. Both misses came after that reroute,
which moves neighbouring wires and clock wires that the repair had already
judged. Everything below was run on that run's databases, in a scratch
build folder, with the scripts of the commit named.

A second round (commit de58045)
-------------------------------

``make eco`` ran the extraction of 7_eco.odb (46 s, now that the cut
resistances are read without a back-referenced regexp over the technology
LEF, which had taken about ten minutes a call) and a second round of the same
script into 7_eco2.odb (1,713 s at 4 threads, most of it in the router's
first passes). ``make build/makalu/8_final.odb`` and ``signoff run
signoff/makalu.toml --only slack`` then judged it::

  ECO2_BEFORE setup_slow_wns_ns -0.021 setup_slow_tns_ns -0.021 hold_slow_ns 0.112 hold_fast_ns -0.025 hold_fast_tns_ns -0.025
  ECO2 added 4 (sg13g2_dlygate4sd3_1 1, sg13g2_buf_1 2, sg13g2_antennanp 1)
  ECO2 resized 0 moved 4 removed 0 antenna_buffers 0
  ECO2 rerouted_nets 8 drc_violations 0 antenna_nets 0
  FINAL setup_slow_wns_ns -0.004 setup_slow_tns_ns -0.004 hold_slow_ns 0.176 hold_fast_ns 0.051 hold_fast_tns_ns 0.000
  fail setup/func/slow_1p08V_125C: -0.004172 ns (at least 0), u_core.u_demodulator.u_datapath.c3_valid/Q to u_core.commit_header0[22]/D; 1 of 12280 endpoints miss
  figures: period_ns=8.695 setup_slack_ns=-0.004172 hold_slack_ns=0.050596

The second round met hold (+0.0506 ns at sign-off, equal to our own figure
to the picosecond), but left the setup endpoint 0.004 ns short. Its setup
repair (columns: removed buffers and gates, inserted buffers and gates,
pin swaps, area, WNS, ...) claimed the endpoint met::

         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.021 |       -0.0 |       -0.0 |      1 | u_core.commit_header0\[22\]/D
  [WARNING RSZ-0075] makeBufferedNet failed for driver _41857_/X
  [WARNING RSZ-0075] makeBufferedNet failed for driver _41857_/X
  [WARNING RSZ-0075] makeBufferedNet failed for driver _41721_/Y
         3* |       0 |       0 |        0 |      0 |     2 |    +0.0% |    0.083 |        0.0 |        0.0 |      1 | u_core.u_demodulator.store_word1\[17\]/D
      final |       0 |       0 |        0 |      0 |     2 |    +0.0% |    0.083 |        0.0 |        0.0 |      0 | u_core.u_demodulator.store_word1\[17\]/D
  [INFO RSZ-0043] Swapped pins on 2 instances.

Pin swaps on a routed database
------------------------------

Both rounds met setup in the repairer's own view by two pin swaps. A
comparison of the NETS sections of 7_eco.def and 7_eco2.def shows them:
_41723_ (xnor2) A and B, and _41721_ (o21ai) A1 and A2 changed nets. The two
cells were neither moved nor resized, and the stage then rerouted only the
nets of new, resized and moved cells, so the swapped nets kept their wires on
the old pins, and the path they were to speed up stayed short. The script
now repairs setup with ``-skip_pin_swap``, and routes again the nets of every
cell whose pins changed nets; its list of changes has a ``reconnected`` kind
(commit b3e0552).

The path
--------

A session on the second round's final database listed the worst path's
drivers with their loads and slacks. At 8.15 ns of the 10.31 ns required,
one stage stands out::

  DRV _41857_/X fanout 5 slew 0.612842 :: _54763_/B:1.886 _56289_/B:0.909 _56310_/A:1.380 _56315_/A2:1.330 _41859_/C:-0.004

sg13g2_xor2_1 is the kit's only xor2, so it cannot be sized up, and the
repairer's rebuffering of it failed (RSZ-0075). Its four loads off the path
have 0.9 to 1.9 ns to spare. The stage gained a step, ``split_slow_loads``,
after setup repair: a driver on a path still within the setup margin, with
more than 0.3 ns of slew and three loads or more, hands its loads off the
path to an sg13g2_buf_2 when each of them has 0.3 ns to spare. In that
session, before rerouting, the step split this one driver and the endpoint
went from -0.004 to +0.17 ns.

A third round (commit b3e0552)
------------------------------

A third round on the second round's database with the new script (6
threads), then its extraction and our own timing::

  ECO3_BEFORE setup_slow_wns_ns -0.004 setup_slow_tns_ns -0.004 hold_slow_ns 0.176 hold_fast_ns 0.051 hold_fast_tns_ns 0.000
  ECO3 added 0 ()
  ECO3 resized 1 moved 1 reconnected 0 removed 0 antenna_buffers 0 split_drivers 0
  ECO3 rerouted_nets 5 drc_violations 0 antenna_nets 0
  ECO3_AFTER setup_slow_wns_ns 0.084 setup_slow_tns_ns 0.000 hold_slow_ns 0.176 hold_fast_ns 0.051 hold_fast_tns_ns 0.000

Without pin swaps the repairer sized _41868_ up (nor2_1 to nor2_2), which
the reroute kept: +0.084 ns of setup after extraction, hold unchanged. The
split step found nothing left to do. This database still holds the two
rounds' swaps on their old wires, so it was not taken further; the closing
run builds its rounds from the routed database with the new script.
