Seal ring and fill at a 1,710 um core
=====================================

The routed database of the 1,710 um core was streamed with the kit's cell,
pad and SRAM layouts and the platform's bond pad (392 cells, none without
layout), and the kit's seal ring was added in the top cell for the 2,410 um
die. The density rules were then run alone with the kit's ``run_drc.py
--density_only`` (4 threads, about 7 minutes).

The first fill used the kit's fill script with Activ and GatPoly left out, as
that step does not finish on a die of this size. It took 2.5 minutes::

  Activ      Density % = 36.10%  [Min = 35.00%,  Max = 55.00%]
  GatPoly    Density % = 14.21%  [Min = 15.00%]
  Metal2     Density % = 36.51%  [Min = 35.00%,  Max = 60.00%]
  Violated rules are : {'M2Fil.h', 'M1Fil.h', 'M3Fil.h', 'M4Fil.h', 'GFil.g'}

GatPoly fell 0.8 points short of the global minimum, and 800 um windows over
the routed core and the ring macros stayed under 25% on Metal1 to Metal4
(Metal2 18.9% in the window at 400 to 1,200 um by 800 to 1,600 um). The kit's
fill cells already carry Activ and GatPoly in the rows, and the pads carry
much Activ but almost no GatPoly, so the missing GatPoly has to come from the
area outside the cells. The kit's metal pattern keeps 1.5 to 2 um between its
squares and fits only its 1 um squares into the gaps between routed wires.

The fill is now our own script for Activ, GatPoly and Metal1 to Metal5, with
the kit's script left for the top metals:

- Activ and GatPoly in 5 by 8.4 um tiles outside every cell's outline (1.1 um
  away) and outside the keep-out: one 4 by 3.4 um Activ square and one 4.2 by
  2.8 um GatPoly bar, 1.1 um apart;
- Metal1 to Metal5 in 1 um squares, 0.42 um from each other and from every
  shape of the layer, in the same way as the kit's script keeps clear of
  TRANS, the no-fill layers and the keep-out.

With it (fill 4 minutes, top metals 6 seconds) the density rules passed::

  Activ      Density % = 36.01%  [Min = 35.00%,  Max = 55.00%]
  GatPoly    Density % = 15.88%  [Min = 15.00%]
  Metal1     Density % = 47.62%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 56.43%  [Min = 35.00%,  Max = 60.00%]
  KLayout DRC Check Passed: No DRC violations detected in the layout.

=========  ============  ============
layer      kit's fill    own fill
=========  ============  ============
Activ      36.10%        36.01%
GatPoly    14.21%        15.88%
Metal1     41.26%        47.62%
Metal2     36.51%        42.01%
Metal3     43.55%        51.24%
Metal4     45.93%        55.14%
Metal5     47.52%        56.43%
windows    23 under 25%  none
=========  ============  ============

GatPoly keeps under a point of margin and Metal5 comes within 4 points of
its maximum. The fill adds coupling that the extraction from the database
does not see. The other rules were left to sign-off's full deck.
