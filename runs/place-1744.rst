Placement at a 1,744 um core
============================

The second run measured 52.5% and asked for a 1,744 um edge, which is now the
flow's default. This run also moved the clock and reset pads to slots 12 and
13 of the south side, clear of the history macro, and spaced the Metal5
straps over history and context to one pair every 40 um. The RTL was the same
as in the 1,738 um run.

Tool lines::

  FLOORPLAN die 2444.00 core 1743.84 x 1742.58 at (349.92, 351.54)
  [INFO GPL-0041] Total routing overflow: 217.5638
  [INFO RSZ-0038] Inserted 3030 buffers in 1031 nets.
  PLACE cells 45207 cell_area_um2 747188 wns_ns -1.403 tns_ns -9.277 hold_ns -0.572

The RTL kept changing during these runs. ``make check-floorplan`` found newer
RTL and rebuilt every stage before it checked, so its 51.9% and a fresh timing
session's -0.755 ns belong to that rebuild, not to this run's own PLACE line.
A later rebuild from the RTL as it stood then gave the last row of the table::

  PLACE cells 45630 cell_area_um2 752834 wns_ns -0.998 tns_ns -15.287 hold_ns -0.577
  PASS utilization: 52.2% (cells 752834 um2, macros 802097 um2, core 3038781 um2 less the keep-out), core edge for 52%: 1747 um

All six floorplan checks passed on it, with the chains reported as not yet
stitched. The worst paths of the rebuilds are the test_mode to status pad path
and queue1's A_DIN bits.

The pads' board loads and 49 BIST pin slews remain as in the 1,738 um run.
Hold is still measured with ideal clocks.

============  =========  =========  ==========  ============
run           core (um)  util (%)   WNS (ns)    overflow
============  =========  =========  ==========  ============
place-1738    1,738      52.5       -1.202      217.8
place-1744    1,744      52.1 (a)   -1.403      217.6
latest        1,744      52.2       -0.998      216.5
============  =========  =========  ==========  ============

(a) From the stage's own cell area, since the check read the rebuild.
