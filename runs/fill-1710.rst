Seal ring and fill
==================

The routed database of the 1,710 um core was streamed with the kit's cell,
pad and SRAM layouts and the platform's bond pad (392 cells, none without
layout), and the kit's seal ring was added in the top cell for the 2,410 um
die. The density rules were run alone with the kit's ``run_drc.py
--density_only`` (4 threads, about 7 minutes), the other rules by sign-off.

Kit's fill script
-----------------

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

Own fill
--------

The fill is now our own script for Activ, GatPoly and Metal1 to Metal5, with
the kit's script left for the top metals:

- Activ and GatPoly in 5 by 8.4 um tiles outside every cell's outline (1.1 um
  away) and outside the keep-out: one 4 by 3.4 um Activ square and one 4.2 by
  2.8 um GatPoly bar, 1.1 um apart;
- Metal1 to Metal5 in 1 um squares, 0.42 um from each other and from every
  shape of the layer, clear of TRANS, the no-fill layers and the keep-out.

The density rules then passed. The full deck, however, found the metal
squares off the manufacturing grid, and its report was too large for
sign-off to read back::

  back.lyrdb metal3_filler_Offgrid 1877840
  back.lyrdb metal5_filler_Offgrid 5678168
  back.lyrdb total 11228350

KLayout's fill chooses a raster for each free polygon, and its origin falls
anywhere. One raster for the die kept the squares on grid but lost a window
on Metal2 of the 1,715 um core (24.36%). The final script keeps a raster for
each polygon, moves each tile array onto the 5 nm grid after shrinking the
free area by one grid step, and fills what is left in a second round.

Figures on the 1,715 um core, whose routing is denser::

  FILL metal2: 64812 arrays over 3.487 mm2
  fill instances 259214 off grid 0
  KLayout DRC Check Passed: No DRC violations detected in the layout.

=========  ===========  ===============  ===============  ===============
layer      kit's fill   own fill         one raster       raster a
           (1,710)      (1,710)          (1,715)          polygon (1,715)
=========  ===========  ===============  ===============  ===============
Activ      36.10%       36.01%           35.70%           36.00%
GatPoly    14.21%       15.88%           15.53%           15.79%
Metal1     41.26%       47.62%           45.16%           47.66%
Metal2     36.51%       42.01%           41.51%           42.04%
Metal5     47.52%       56.43%           56.08%           56.45%
windows    23 under     none             1 under          none
off grid   not run      11.2 million     0                0
=========  ===========  ===============  ===============  ===============

GatPoly keeps under a point of margin and Metal5 comes within 4 points of
its maximum. The fill adds coupling that the extraction from the database
does not see. The fill takes 5 minutes, the top metals 7 seconds.
