Release bars
============

``signoff run signoff/makalu.toml --release --out build/signoff/release -j 6``
ran from 03:38 to 04:46 on 2026-12-23, from a checkout of commit 7a0c6f0,
on the build of run clean-b3e0552 (runs/closing.rst). That build's flow
results are those of the closing run clean-7a0c6f0: both runs printed the
same tool lines from synthesis to the final database, and the stages read
no file that differs between the two commits. Under the release bars an
open item fails, and the command refused ``--record`` in the same run ("CI
and releases compare figures with the record"), so the figures were
recorded in a run of their own.

Verdict: SIGNOFF FAIL, naming mutants and routing, which are the two open
rows of signoff/pending: the control mutants (13 of 20 against 14) and the
routing check's top_layer item (the 32 bond-pad ports on TopMetal2, a fault
of the check). Every other check passed, DRC and LVS included. The DRC
check noted that the kit's extra rules are not run for a release of over
10,000 cells; they were not run here.

Check lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 19 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  placement    3 of 3 items passed, 73 s
  PASS  bench        16 of 16 items passed, 108 s
  PASS  antenna      1 of 1 items passed, 115 s
  PASS  crossings    22 of 22 items passed, 222 s
  PASS  coverage     3 of 3 items passed, 229 s
  PASS  equiv        6 of 6 items passed, 252 s
  PASS  parasitics   3 of 3 items passed, 512 s
  PASS  electrical   37 of 37 items passed, 520 s
  PASS  slack        78 of 78 items passed, 526 s
  PASS  corners      18 of 18 items passed, 527 s
  FAIL  routing      5 of 6 items passed, 620 s
  PASS  grid         11 of 11 items passed, 745 s
  PASS  exceptions   3 of 3 items passed, 1102 s
  PASS  constrained  33 of 33 items passed, 1103 s
  PASS  clocks       35 of 35 items passed, 1103 s
  PASS  sdc          44 of 44 items passed, 1103 s
  PASS  lvs          24 of 24 items passed, 1684 s
  PASS  macros       15 of 15 items passed, 2249 s
  PASS  power        5 of 5 items passed, 2371 s
  PASS  ir           2 of 2 items passed, 2528 s
  PASS  rtl          7 of 7 items passed, 2630 s
  PASS  gatesim      22 of 22 items passed, 3396 s
  PASS  drc          3 of 3 items passed, 3504 s
  FAIL  mutants      1 of 2 items passed, 4064 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL makalu (not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, levels, faults
