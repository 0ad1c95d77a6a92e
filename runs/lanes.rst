LANES from the first synthesis
==============================

We synthesized the whole chip at LANES = 6, 7 and 8 with the flow's own
script (flow/makalu/synth.tcl: flat, delay-driven ABC mapping against the
8.695 ns period, slow corner Liberty) on the RTL of commit 7c4913f, with
makalu_pkg's LANES changed in a build copy. The count leaves out buffers and
tie cells, as sign-off's logic_cells does.

Tool lines::

  LANES 6  SYNTH logic_cells 34906 logic_area_um2 547058.4 buffers_and_ties 5597 buffer_area_um2 49453.3
  LANES 7  SYNTH logic_cells 36392 logic_area_um2 575813.6 buffers_and_ties 5833 buffer_area_um2 53336.1
  LANES 8  SYNTH logic_cells 37839 logic_area_um2 602493.8 buffers_and_ties 6118 buffer_area_um2 52768.2

A lane costs about 1,450 logic cells. Even at 6 lanes the chip is 3,900
cells over the estimate of 31,000, so LANES = 6 is the value nearest it and
the chip has 24 bins (plus or minus 48 kHz). The excess is in units the
estimate undersized: the detection arbiter (about 8,500 cells for the
squares of both templates), the demodulator (about 7,600 against 4,000) and
the scheduler (about 4,500 against 1,500). We corrected the planned size in
the plan to about 35,000 cells rather than cut function.

=======  ============  ==================  =============
LANES    logic cells   logic area (um2)    bins
=======  ============  ==================  =============
6        34,906        547,058             24, chosen
7        36,392        575,814             28
8        37,839        602,494             32
=======  ============  ==================  =============

Not checked here: the cell count after scan replacement and repair, which
the placement runs record.
