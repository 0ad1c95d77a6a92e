Release 4.2
===========

Release 4.2 is a new layout of release 4.1's RTL (VERSION 0x06, IDCODE
0x65742001) that puts an antenna diode beside every SRAM input and at every
gate that an SRAM output drives, for design review R26.

Cause
-----

On release 4.1's final GDS, read by the stricter copy of the kit's antenna
deck (with the metal and gates inside the macros, and a driver or diode
counted only from the metal that joins it to the gate), two nets into
queue1 were over the limit of 200: B_ADDR[5] at 239 on Metal3 and B_ADDR[8]
at 230 on Metal2. Our own stricter run on the streamed GDS of the same
layout listed 16 gates over 200 and 4 over 220 (worst 238.1), all beside the
queue and ring banks. check_antennas and the kit's own deck pass them.

Rows stopped at the 40 um halos, so the diodes that repair_antennas places
by the router's ratio stood 40 um or more from an SRAM pin, and a stretch of
Metal2 or Metal3 at the pin that joins the rest of the net only through a
higher layer does not reach them. An SRAM's own wire takes up to 41% of an
input's ratio: the LEFs give up to 81.5 um2 of partial metal a um2 of gate
(the 2P macro's A_ADDR[7]; 69.3 on the 1P macros' A_ADDR[5]).

Fix
---

- make_pin_rows (flow/lib/openroad.tcl): rows reach into each macro's halo
  on its pin edge and stop 2 um from the macro, 780 rows in all. Beside the
  ring and queue banks, whose pin edges cross the rows, each row alongside
  the macro runs on to it (206, 207, 181 and 180 rows, 37.9 um deep); along
  history and context three rows cross the halo and the macro's width,
  5.22 and 3.36 um from the macro. Their rails run on from the cut rows.
  The floorplan makes them before the grid; placement removes them, so that
  the placer and the legalizer keep the halos free; routing makes them
  again inside an exclusive region whose group, pin_diodes, holds only the
  pin diodes.
- place_pin_diodes (flow/makalu/reports.tcl): a FIRM sg13g2_antennanp for
  each SRAM input, 1,754 in all, at the free pin-row site nearest its pin,
  and a legalized one beside each standard-cell gate on an SRAM output net,
  320. The routing stage runs it after its last repair and before detailed
  routing; each post-route repair round runs it after its repairs, and a pin
  diode whose pin a new buffer took goes back onto the pin's net.
- Two ways that were tried and not kept, both on this run's placed
  database: a hard placement blockage over the pin rows fails the placement
  check on every pin diode (DPL-0004, not in rows), and pin rows present
  during placement with the blockage made the legalizer fail on 194 to 209
  ties of the queue banks (DPL-0036). Without a blockage the legalizer put
  767 repair buffers on the pin rows.
- The third post-route round's slew fallback (commit 75a7eb6) ran for the
  first time here, on the history macro's A_MEN, and crashed in
  insert_buffer (signal 11 in makeNewInstName); it now names the buffer and
  its net (commit 83dabea).

Layout
------

Run clean-83dabea: the flow (``make THREADS=10 build/makalu/8_final.gds``,
with floorplan to placement at 8 threads) from synthesis in a work tree
holding the flow inputs of ba0c297 on 2026-12-27: synthesis to placement
from 07:20, scan and clock trees to 07:45, the rest from 07:46. Floorplan,
grid and placement had run three times before, to find the pin-row scheme
above. The placement figures are release 4.1's to the last digit, since the
pin rows are gone before the placer runs. The third post-route
round crashed in its slew fallback, and was run again with the later
stages at 83dabea, after the first two rounds' outputs, which that change
cannot reach (it lies in the sizing-only branch), were kept. Routing took
2,724 s (0 violations; check_antennas found 40 nets at global route, for
repair_antennas, and 2 after detailed routing, which its first round
fixed), the three rounds 1,437, 879 and 530 s.

Its sign-off read two SRAM read-data pins over their load limit (below),
so run eco3-609c0b1 ran the third round and the later stages of commit
609c0b1 again on a copy of that build (901 s for the round at 6 threads),
and it is release 4.2's layout: the round buffered A_MEN and the two pins,
and gave each new buffer its diode.

::

    SYNTH logic_cells 39614 logic_area_um2 614063.0 buffers_and_ties 6604 buffer_area_um2 59867.9
    PLACE cells 47127 cell_area_um2 761656 wns_ns 0.071 tns_ns 0.000 hold_ns -0.568
    CTS setup_slow_wns_ns 0.020 setup_slow_tns_ns 0.000 hold_slow_ns 0.165 hold_fast_ns 0.024 hold_fast_tns_ns 0.000
    ROUTE_REPAIRED setup_slow_wns_ns -0.818 setup_slow_tns_ns -140.153 hold_slow_ns 0.232 hold_fast_ns 0.051 hold_fast_tns_ns 0.000
    PINROWS 780 rows
    ROUTE pin_diodes 2074
    ROUTE drc_violations 0 antenna_nets 0 diodes 2226
    ECO_BEFORE setup_slow_wns_ns 0.079 setup_slow_tns_ns 0.000 hold_slow_ns 0.056 hold_fast_ns -0.067 hold_fast_tns_ns -0.595
    ECO added 204 (sg13g2_dlygate4sd3_1 79, sg13g2_buf_1 99, sg13g2_antennanp 26)
    ECO resized 1 moved 150 reconnected 474 removed 0 antenna_buffers 0 split_drivers 0 pin_diodes 35
    ECO2_BEFORE setup_slow_wns_ns -0.665 setup_slow_tns_ns -7.511 hold_slow_ns 0.158 hold_fast_ns -0.014 hold_fast_tns_ns -0.014
    ECO2 added 26 (sg13g2_dlygate4sd3_1 2, sg13g2_buf_1 22, sg13g2_antennanp 2)
    ECO2 resized 3 moved 11 reconnected 119 removed 0 antenna_buffers 0 split_drivers 0 pin_diodes 33
    ECO3_BEFORE setup_slow_wns_ns -0.941 setup_slow_tns_ns -12.150 hold_slow_ns 0.223 hold_fast_ns 0.050 hold_fast_tns_ns 0.000

clean-83dabea, third round and final report::

    ECO3 buffered u_core.u_correlator.u_history.u_macro/A_MEN (sg13g2_nor2b_2 at its largest drive)
    ECO3 added 1 (sg13g2_buf_4 1)
    ECO3 rerouted_nets 239 drc_violations 0 antenna_nets 0
    FINAL setup_slow_wns_ns 0.122 setup_slow_tns_ns 0.000 hold_slow_ns 0.223 hold_fast_ns 0.050 hold_fast_tns_ns 0.000
    FINAL cell_area_um2 864505 antenna_nets 0 hold_buffers 711 hold_buffer_area_um2 11609 hold_buffer_pct 1.34

eco3-609c0b1, third round and final report::

    ECO3 buffered u_core.u_correlator.u_history.u_macro/A_MEN (sg13g2_nor2b_2 at its largest drive)
    ECO3 buffered the 2 loads of u_core.u_capture_ring.u_ring0.u_macro/A_DOUT[41]
    ECO3 buffered the 2 loads of u_core.u_frame_queue.u_queue0.u_macro/B_DOUT[7]
    ECO3 added 5 (sg13g2_antennanp 2, sg13g2_buf_4 3)
    ECO3 resized 4 moved 13 reconnected 6 removed 0 antenna_buffers 0 split_drivers 0 pin_diodes 3
    ECO3 rerouted_nets 264 drc_violations 0 antenna_nets 0
    FINAL setup_slow_wns_ns 0.122 setup_slow_tns_ns 0.000 hold_slow_ns 0.223 hold_fast_ns 0.050 hold_fast_tns_ns 0.000
    FINAL cell_area_um2 864534 antenna_nets 0 hold_buffers 711 hold_buffer_area_um2 11609 hold_buffer_pct 1.34

On the final database of clean-83dabea, a script run by hand found a diode
on the net of each of the 1,754 SRAM inputs within 12.78 um of its pin
(centre to centre, Manhattan), and one within 20 um of each of the 320
gates on SRAM output nets; the database holds 2,254 diodes. Our floorplan
check reads utilization 55.4% (cells 876,774 um2, with the diodes, against
55.1% in release 4.1), over the 52 +- 3% band, and passes its other nine
items.

Stricter antenna run
--------------------

``make antenna-strict`` (our own check, the stricter copy of the kit's deck,
now on the final GDS with seal ring and fill) on both final GDS files, one
klayout thread each, 3,709 s on clean-83dabea's and 3,837 s on
eco3-609c0b1's. Both list the same two gates and nothing over 220::

    ANTENNA gate at 1650.670 1629.770 um ratio 200.5 stands
    ANTENNA gate at 1650.410 1631.240 um ratio 200.5 stands
    ANTENNA 2 gates over 200, 0 over 220

Both gates lie in the scan flop u_core.u_frame_queue.g_request[1].entry_data[29],
on nets that no SRAM drives or reads. A first reading on a GDS streamed from
clean-83dabea's routed database, before the post-route rounds, listed no gate
over 200. On release 4.1's streamed GDS the same deck had listed 16 over 200
and 4 over 220 (worst 238.1).

Sign-off
--------

Run clean-83dabea, ``make signoff THREADS=12`` in its work tree at 83dabea
(from 09:43; the stricter antenna run beside it). By 11:57, 24 checks had
passed, among them lvs (24 of 24), slack (78 of 78), rtl (7 of 7), equiv,
power, ir, bench (16 of 16), coverage and macros; routing was open on its
'tool:' row (top_layer); electrical failed, 33 of 37::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.u_capture_ring.u_ring0.u_macro/A_DOUT[41] 68.51 fF (at most 64), u_core.u_frame_queue.u_queue0.u_macro/B_DOUT[7] 67.63 fF (at most 64)

and the same in shift, capture and bist. The history SRAM's A_MEN, whose
slew failed release 4.1, passed, with the third round's buffer. drc failed,
3 of 4 (7,463 s)::

    fail rule/NW.b1: 207 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (542.78, 1640.52) in makalu, (542.78, 1995.84) in makalu, (542.78, 1988.28) in makalu and 204 more

On eco3-609c0b1's GDS, beside ring1 at y 1640.5, the macro's NWell ends at
x 541.965 and the pin row's NWell starts at 543.60, 1.635 um apart; beside
queue0 the gap is 1.935 um. Commit 19f3237 moves the rows to 3 um from the
macros (2.595 um between the NWells beside the ring banks); no layout has
been built from it. gatesim, mutants and the project checks were still
running.

Run eco3-609c0b1, ``signoff run signoff/makalu.toml --only
lock,logic,layout,decks,timing,levels,goals,record --out
build/signoff/partial -j 3`` in a work tree at 609c0b1 (from 10:32).
By 11:57: electrical 37 of 37, slack 78 of 78, lvs 24 of 24, antenna,
placement, grid, macros, power, parasitics, corners, clocks, sdc,
constrained, exceptions, equiv, crossings, structure, size and lock
passed, and routing was open on its 'tool:' row only. drc, ir, rtl and
the project checks were still running.

Our final checks on eco3-609c0b1, run by hand: the floorplan check fails
utilization (55.4%) and passes its other nine items; scan shift 8 of 8;
the clock report; BIST 6 of 6 runs as expected (IDCODE 0x65742001); the
four-state reset run 0 of 28 on the RTL and the final netlist; hold
buffers 1.34% (711 cells); the keep-out check fails on its planted wire,
as it must. Current density, on clean-83dabea's IR results: 36.5% worst
(TopVia1, VSS). doc/scan_chains.txt equals the chain order of both final
databases.
