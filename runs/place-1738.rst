Placement at a 1,738 um core
============================

The core edge followed from the first run's measured area (cells plus macros
at 52% of the core less the keep-out). The RTL had grown by 628 cells in the
meantime, so the run came out slightly over the target again.

Tool lines::

  SYNTH logic_cells 37475 logic_area_um2 598062.9 buffers_and_ties 5957 buffer_area_um2 53290.7
  FLOORPLAN die 2438.00 core 1737.60 x 1735.02 at (350.40, 351.54)
  [INFO GPL-0041] Total routing overflow: 217.8491
  PLACE cells 45208 cell_area_um2 747235 wns_ns -1.202 tns_ns -8.327 hold_ns -0.571
  PASS utilization: 52.5% (cells 747235 um2, macros 802097 um2, core 3014771 um2 less the keep-out), core edge for 52%: 1744 um

The worst path is now in the RTL. sample_iq reaches ``u_core.det_tick[31]``
through the 32-bit tick increment, about 25 gates after the pad, and misses
the one-period bound on an asynchronous input by 1.2 ns. The same carry chain
misses the clk period by 0.57 ns from ``u_core.u_sample_in.strobe_last``. Both
are for the RTL to pipeline, since placement cannot shorten a ripple carry.

After repair, every macro's BIST address and data pins still see slews of up
to 1.98 ns against their 0.6 ns limit. The status, irq, tdo and spi_miso pads
exceed their own 2.1 pF and 1.2 ns limits because of the 10 pF board load.

============  =========  =========  ==========
run           core (um)  util (%)   WNS (ns)
============  =========  =========  ==========
place-1710    1,710      53.8       -0.618
place-1738    1,738      52.5       -1.202
============  =========  =========  ==========
