First placement at a 1,710 um core
==================================

The first placement of the whole RTL used the plan's core edge of 1,710 um
(``make place``, 4 threads, ``PLACE_DENSITY`` 0.60). It ran synthesis, the
floorplan with scan replacement, the power grid and placement, and every
stage check passed.

Tool lines::

  SYNTH logic_cells 36847 logic_area_um2 587555.0 buffers_and_ties 5968 buffer_area_um2 49681.9
  [INFO RSZ-0038] Inserted 3009 buffers in 1046 nets.
  [INFO GPL-0041] Total routing overflow: 221.8193
  PLACE cells 44544 cell_area_um2 735289 wns_ns -0.618 tns_ns -2.153 hold_ns -0.574
  PASS utilization: 53.8% (cells 735289 um2, macros 802097 um2, core 2921228 um2 less the keep-out), core edge for 52%: 1738 um

The synthesized logic is 19% over the estimate of 31,000 cells, and scan
replacement and repair bring the placed cell area to 0.735 mm2, above the
estimate of 0.69 mm2 after the tree. By our own definition the core was 53.8%
full, so the edge was set to 1,738 um for the next run.

The worst setup path (-0.618 ns) runs from the test_mode pad through the
status multiplexer into the status pad, which the implementation SDC bounds
because it leaves test_mode free. The status pad itself takes 5.8 ns into its
10 pF board load. Hold (-0.574 ns at the history macro's A_BM pins) is measured
with ideal clocks and is left to repair after the clock tree.

Not checked: routing, antenna, the grid's IR drop and any mode but the
implementation SDC. Scan chains are not stitched yet.
