Placement at LANES = 6 and setup repair at placement
====================================================

The first placement of the LANES = 6 RTL (commit 535931b, core edge 1,710 um)
missed the 8.695 ns period by 0.57 ns with ideal clocks and placement
parasitics, read in the func mode's own SDC::

  PLACE cells 41827 cell_area_um2 685604 wns_ns -0.542 tns_ns -5.004 hold_ns -0.578
  SCAN wns_ns -0.568 tns_ns -4.936 hold_ns -0.537

The worst path started at the demodulator's datapath control flop
(u_datapath.c3_valid) and ended at the fine-offset field of commit_header0.
Of its 8.63 ns, 2.8 ns went through a chain of five sg13g2_buf_1 fanout
buffers that repair_design builds for the flop's 60-odd loads. The logic
itself was about 5.5 ns. The placement stage repaired electrical limits only,
so nothing sized those buffers for delay. The status pads' path from
test_mode, which the flow's SDC leaves free, also showed, but that path is
constant in every sign-off mode.

We added repair_timing -setup (margin 0.05 ns) after detailed placement, from
placement parasitics, and left hold to the clock-tree stage. The check also
gave the core edge that 52% needs from the measured area, 1,715 um, which
became the flow's default.

==================  ==========  ==========  ========  ============  ==========
run                 core (um)   WNS placed  WNS scan  cell area     util (%)
==================  ==========  ==========  ========  ============  ==========
l6-1710 (535931b)   1,710       -0.542      -0.568    685,604       52.4
l6-1715 (4486c4f)   1,715       +0.137      +0.270    685,537       not read
l6-final (27cbd5f)  1,715       +0.071      -0.007    685,950       52.1
==================  ==========  ==========  ========  ============  ==========

WNS is in ns at the slow corner with 5% derates, 0.26 ns uncertainty and
ideal clocks, in the flow's SDC (functional clocks, test_mode and scan_en
free). The final RTL's placement sits within 0.01 ns of the period, against
the 0.43 ns (5%) that this stage was allowed.

Not checked at this stage: hold (left to the clock tree) and the test-mode
paths that only the flow's SDC times.
