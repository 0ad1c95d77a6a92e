Release 1.2: a spare-cell base and release 1.1's change in metal only
======================================================================

Release 1.1 put 49 new gates and 11 diodes into free sites, which changes
the base layers. Once the base masks exist, a fix of that kind needs a new
base. Release 1.2 is the database meant for tape-out: release 1.0's
placement with a spare-cell fabric and release 1.1's SRAM input diodes in
the base layers, and release 1.1's function carried in the metal layers
only. Releases 1.0 and 1.1 are unchanged, and ``make`` still builds them.

The figures below come from the development build of commit f0ba41c, where
release 1.0's database is byte-identical to that of run clean-c3285cc. A
whole ``make signoff`` from a clean clone of the release commit has not
been run yet (see Open items).

The spare fabric
----------------

Mix. Mapped onto a small set of types, release 1.1's 49 gates need NAND
and NOR gates most (13 of them, and 7 nand4 and nor4 that break into
two-input gates), then AOI and OAI (18: a221oi, a22oi, o21ai, a21oi),
inverters (9) and one buffer. A metal fix most often needs an inverter or
buffer, a NAND or NOR, an AOI or OAI, a mux and an XOR. Each cluster holds
13 spares:

==================  =====  =====
cell                count  total
==================  =====  =====
sg13g2_inv_1        2      130
sg13g2_buf_2        1      65
sg13g2_nand2_1      2      130
sg13g2_nor2_1       2      130
sg13g2_nand3_1      1      65
sg13g2_a21oi_1      1      65
sg13g2_o21ai_1      1      65
sg13g2_a22oi_1      1      65
sg13g2_mux2_1       1      65
sg13g2_xor2_1       1      65
==================  =====  =====

There is no spare flop. Every flop except the TAP's is scanned and the
clock tree is held, so a fix that needs a new register is a base change.

Count. Release 1.0 has 42,216 logic cells (fill, ties and diodes left out).
2% of that is 844, so 65 clusters of 13 give 845 spares.

Reach. A spare's fix adds two rerouted nets, into the spare and out of it.
The weakest spare output (nor2_1 and a21oi_1 rising, _1 drive) takes 9.05
ps per fF at the slow corner, and the flow's wire model (Metal3) has 0.183
fF per um, so a net costs 1.66 ps per um. We allow the two nets 10% of the
8.696 ns period, 0.87 ns, which gives 262 um each. Every logic cell must
therefore have a whole cluster within 260 um (Manhattan, to the farthest
spare of the cluster).

Grid. The standard-cell area runs from the ring banks' halo (x = 581.7 um)
to the queue banks' halo (x = 1850.2 um) over the core's height. A regular
grid of 7 columns and 10 rows (pitch 181.2 x 175.8 um, rows offset by 0.4
pitch from the core's south edge) gives 70 points. The 5 points inside the
history and context macros' halos take no cluster, which leaves 65. Each
cluster's spares and 5 tie cells (tie-low and tie-high in turn, 6 spare
inputs on each, so every tie net keeps room under the fanout limit of 8 for
a later tie-off) start at the grid point, and the detailed placer puts them
in the nearest free sites with every released cell locked. Spares are named
``spare_r<row>c<column>_<index>`` and their ties ``..._tie<index>``;
outputs stay open.

Spread check (scripts/spare_spread.py, ``make base-checks``) on the base:

::

  SPREAD PASS spares 845 clusters 65/65 max_distance_um 192.6
  largest 192.6 um: u_core.u_channelizer.integrator\[788\] (sg13g2_sdfrbpq_1) at (943.4, 689.9) to cluster r1c1

Clusters span 14 to 37 um. On bad input, release 1.0's database fails
(``SPREAD FAIL no spare``), a copy of the base without the central cluster
fails on the count (``whole clusters 64 under 65``), and a copy without the
two central clusters fails on the distance too (``max_distance_um 278.0
over 260, whole clusters 63 under 65``). One missing cluster stays within
the reach on this grid (193.7 um).

The base
--------

flow/makalu/base.tcl starts from release 1.0's final database, removes the
fill, places the fabric and the 11 SRAM-pin diodes of release 1.1 (the list
that ``make antenna-pins`` checks) with every released cell locked, fills
again and routes the tie and diode nets incrementally. Then finish,
extraction, GDS with seal ring and fill, and the final netlist follow as
for release 1.0.

The router moved released nets aside for the fabric's pins, and two tie
nets to ring SRAM inputs (net403 to ring0 A_BM[27], net526 to ring1
A_BM[21]) came back with long Metal2 and Metal3 runs over the antenna
ratio (306 and 301). Rows stop 40 um from the macros, so a diode in the
nearest row only helps once the net is routed again with it. Each antenna
round therefore places diodes, routes, and then strips the nets that still
fail and routes them afresh. Two rounds cleared both. They placed 6 diodes
beside the ring macros.

Stage figures (log of the base stage and the finish stage):

::

  BASE grid 7x10 from x 581.74 to 1850.24, pitch 181.21 x 175.77 um
  BASE clusters 65 spares 845 ties 325
  BASE added 1187 resized 0 moved 0 removed 0 planned 1181
  BASE drc_violations 0 antenna_nets 0
  base took 1582 s
  FINAL setup_slow_wns_ns 0.019 setup_slow_tns_ns 0.000 hold_slow_ns 0.218 hold_fast_ns 0.050 hold_fast_tns_ns 0.000

The base's own configuration (signoff/makalu_base.toml) proves it against
release 1.0's synthesized netlist, with release 1.0's final database as the
frozen start. Its goals hold every released cell: moved, resized and
removed at most 0, and added at most the 845 spares and 325 ties. The
command counts no diode as an added cell, as in release 1.1. The run is
``signoff run signoff/makalu_base.toml --only
bench,frozen,goals,equiv,structure,placement,routing,antenna,electrical,slack``:

::

  SIGNOFF PARTIAL makalu_base (not signed off): 9 passed; open: routing

bench, frozen (6 of 6), goals (8 of 8: added 1170, moved, resized and
removed 0), equiv (6 of 6), structure, placement, antenna, electrical and
slack (setup +0.018606 ns, hold +0.049914 ns) passed; routing is open on
the top_layer tool row only. The command counted 674 nets rerouted.

It leaves out lock, design, coverage, mutants, gatesim, size, rtl,
crossings, macros, grid, power, ir, drc, lvs, corners, parasitics, clocks,
sdc, constrained, exceptions, rebuilt, levels, faults and record. Release
1.2, whose base layers are the base's, runs all of them.

The metal-only change
---------------------

Release 1.2's RTL and bench are release 1.1's, and its resynthesized
netlist is the one the change is proved against. The same five register
inputs change as in release 1.1 (irq_core/D, tx_byte[0]/D, tx_byte[1]/D,
dr_shift[28]/D and dr_shift[29]/D).

Hand analysis. We read the five cones in release 1.0's final netlist with
the Liberty functions and looked for the fewest edits:

- LOSS. The CRC nibbles enter the NOR of ``_50406_`` (nor4_1, LOST = 0 and
  CRC = 0) on C and D. No single pin drops the term, and no net for LOST = 0
  exists, so C and D go to a tie-low net. ``_50404_`` and ``_50405_``, the
  CRC nibbles' nand4_1 gates, are left dead. The loss net also feeds the
  STATUS term of read-mux bit 1, so STATUS follows with no further edit.
- VERSION. ID (0x57) and VERSION (0x01) share a decode of address 0x00 or
  0x01 in bit 0. ``_50428_/A1`` moves from address[1] to ``_24801_``
  (address not 0x00), so bit 0 drops address 0x01. Bit 1 decodes 0x00
  alone and no net for 0x00-or-0x01 exists, so one spare nand2_1 of not
  address[1] (``_21902_``) and address[6:2] = 0 (``_24806_``) drives
  ``_50401_/B1`` in place of ``_24801_``.
- IDCODE. Bit 28's a21oi ``_53065_`` is the gate that bit 29 now needs,
  and the move frees bit 29's nand2 ``_53059_`` for bit 28. Seven pins move
  (``_53065_/A2``, ``_53062_/A1`` and ``A2``, ``_53059_/A`` and ``B``,
  ``_53067_/B1`` and ``B2``), with no spare and no dead gate.

In all, 2 tie pins, 9 rewires and one spare nand2_1 with its two inputs and
output. Each edited cone was checked in a Python model against the release
1.1 RTL: the loss net over all 2^24 counter values, dr_shift[28] and [29]
over all 16,384 values of their inputs, tx_byte[0] and [1] over every
address and sequencer state with random data, and irq_core over 220,480
vectors. The unedited netlist and a netlist with only one of the two tie
pins fail the same checks. The whole chip's equivalence is the sign-off's
equiv check, below.

The stage. An automatic search was tried
first: greedy rounds of tie and net rewires, then one-spare edits, judged
on random-pattern signatures. On these cones it did not converge. Deep in
the read mux and the TAP decode a pin is seen on few patterns, so nets that
matched by chance were taken (one rewire put a channelizer integrator bit
into the read mux), and its own check on another seed still found
tx_byte[1]/D wrong after 12 edits and three spares. We did not keep it. The
change list is therefore the hand analysis, committed as
flow/makalu/eco_1p2_edits.txt, and scripts/eco_spare.py maps it onto the
base: each tie-off takes the nearest tie net of its level with room under
the fanout limit, and each spare the nearest free spare of its type. The
script then simulates the changed netlist on two seeds against release
1.1's resynthesized netlist and fails if any of the 13,278 compared inputs
differs, if a net goes over 8 loads or if a loop closes. Without the first
tie pin it fails on irq_core/D (``make eco-spare-bad``).

Change list (build/makalu_1p2/eco_1p2_patch.txt):

::

  spare spare_r5c5_4 sg13g2_nand2_1 for version_bit1, 60.9 um from _50401_
  tie _50406_/C sg13g2_nor4_1: _24926_ -> spare_r5c5_level4 (tie spare_r5c5_tie4, 83.6 um)
  tie _50406_/D sg13g2_nor4_1: _24927_ -> spare_r5c5_level4 (tie spare_r5c5_tie4, 83.6 um)
  dead gate _50404_ sg13g2_nand4_1 left in place
  dead gate _50405_ sg13g2_nand4_1 left in place
  dead gate fanout9274 sg13g2_buf_1 left in place
  ECO_SPARE changed 5 edits 12 ties 2 spares 1 pins 14 dead 3 PASS

The list equals the hand analysis pin for pin. The third dead gate,
``fanout9274``, is a repair buffer of release 1.0 that drove only
``_53059_/A`` and ``_53062_/A1``, both of which move. The tie net comes
from the spare cluster r5c5, since release 1.0's nearest tie-low lies
about 300 um away. Spares used: one sg13g2_nand2_1. Left: 129 nand2_1 and
every other spare (844 of 845).

flow/makalu/eco_1p2.tcl moves the 14 pins, strips the 20 touched nets and
routes them incrementally. Fill stays in place. Antennas would be repaired
by stripping and rerouting with jumpers, never by a diode; none came up.

::

  ECO_1P2 added 0 resized 0 moved 0 reconnected 8 removed 0 rewired_pins 14 rerouted_nets 20
  ECO_1P2 drc_violations 0 antenna_nets 0
  eco 1.2 took 284 s

The picture shows the fabric on release 1.2's database, with the one used
spare in red (runs/release-1.2.png, scripts/spare_picture.py).

.. image:: release-1.2.png

Release 1.2's sign-off
----------------------

``signoff run signoff/makalu_1p2.toml -j 8 --record`` on the development
build: **release 1.2 is not signed off.** The run was stopped after its
mutants check, so it printed no verdict and recorded no figures. Three
checks failed on one cause: the 18 nets that the change touched have no
wires in the final database (routing opens 18 of 46,718, lvs opens 18,
parasitics 18 nets without parasitics). The change's incremental global
routing wrote new guides for them (checked in a probe session), but the
detailed routing left them unrouted and reported no violation, and the
stage's own check did not look for opens. The cause is not found yet.

Everything else that ran passed: frozen 6 of 6 with base_layers, goals 9
of 9 (no cell added, removed, resized or moved, nets_rerouted 130 against
163), equiv 6 of 6 and rtl 7 of 7 against release 1.1's RTL, gatesim 22 of
22, drc 3 of 3, bench, coverage, mutants, slack, electrical, power and ir.
Our final checks on the same build passed: floorplan, scan shift through 8
chains, clock report, BIST through the TAP with IDCODE 0x25742001, the
four-state reset run, hold buffers, the planted keep-out wire, the change
script's bad input, the spread inventory (1 spare used, 844 left), the
base-layer XOR (``BASE_LAYERS SAME 10 layers``; release 1.0 against the
base differs, as it must) and the stricter antenna run (0 gates over 200).
Current density was not run, since the stopped run wrote no IR folder.
With the nets unrouted, the timing, XOR and antenna figures say little
about the final wires.

Open items
----------

- Release 1.2's touched nets are left unrouted by flow/makalu/eco_1p2.tcl
  (routing, lvs and parasitics fail); the stage must also check for opens.
- The whole ``make signoff`` from a clean clone of the release commit,
  which builds all four databases, has not been run. The figures above come
  from the development build.
- The change list is the hand analysis, not the result of a search: the
  signature-driven search took wrong nets and failed its own check.
- The routing top_layer row stays open for the base and release 1.2, as
  for releases 1.0 and 1.1 (a 'tool:' row).
