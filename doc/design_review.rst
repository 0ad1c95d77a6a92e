Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults they could show. A second reading of the plan, later,
added R13 to R15, and our own model and bench runs found R16 to R19. R20
came after release 1.0 and is fixed in release 1.1 by an ECO. R22 came
after release 1.1 and is fixed in release 2.0, a new layout, and R23 came
after release 2.0 and is fixed in release 3.0, another new layout. R24
came after release 3.0 and is fixed in release 4.0, except for two listed
misses. R25 came after release 4.0 and is fixed in release 4.1, except
for frames detected only in their tones' bins, and R26 came after release
4.1 and is fixed in release 4.3. R21 came after release 1.1, and the plan for release 1.2 was read once more for
cases that fail as written (S1 to S5). Every
finding below changed the plan. The last column
names the test or run that shows the fix; a finding marked open still
needs that run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A C-mode header ends in the T-mode sync word, so the T template claims
       a context and the C detection 32 ticks later, of the other mode,
       matches nothing and is dropped when the contexts are full.
     - The merge ignores the mode: bin within 2, tick within the window of
       the first detection. The demodulator decides the mode from the 16
       chips after the T sync word.
     - Bench run review: a C-mode frame of each format with seven contexts
       busy is received once with its mode.
   * - R2
     - high
     - Two new frames detected in adjacent cycles both see one context free
       in S3, since the first claim writes its tag only in S4. One frame is
       lost without a count.
     - The claim sets valid in S3, and S2 also compares against claims in S3
       and S4.
     - Murphi claim model; bench run review (two claims in one sweep).
   * - R3
     - medium
     - The claim's first ring read competes with the demodulator's reads in
       no stated order, and the word has nowhere to land.
     - Ring order writer, claim, demodulator. The word lands in the
       context's start-word register. The slot budget counts writer and
       claim cycles.
     - The claim read was later removed (R14), so the ring serves the writer
       first and the demodulator second. Murphi replay model.
   * - R4
     - medium
     - One 32-bit header word cannot hold the tick with length, mode, bin,
       offset and level.
     - Two header words, the tick alone in the second. The longest frame
       takes 66 words.
     - Bench run review: every header field of a maximum-length frame.
   * - R5
     - medium
     - Eight maximum-length frames ending together need 528 FIFO words of
       512, and dropping one loses a frame while the host is reading.
     - The commit waits for room. The frame stays in staging and its
       context stays busy.
     - Unit bench of the frame queue (make queue-bench, run at aa55434).
       Seven such records left 462 words visible, and the eighth commit
       stayed pending with its context busy through 2,000 cycles without a
       host read. Room came once the host had read 64 bytes (16 words), and
       the commit was done 67 cycles later, at 65 bytes. All 15 records read
       back byte for byte. Eight such frames on air take 170 ms and are not
       run at the top level.
   * - R6
     - high
     - On the ring and queue macros, turned R90 and R270, the Metal4 supply
       stripes run east to west beside Metal5, so Metal5 straps cannot reach
       them. VDD! lies only in a 39 um strip at the pin edge.
     - Vertical TopMetal1 straps on the pin geometry of the turned macros,
       one VDD strap inside the strip, stacked vias to Metal4.
     - Floorplan run: check_power_grid, and the sign-off grid and macro
       checks on the placed database.
   * - R7
     - medium
     - The 72 um channel between the ring banks has no row left after two
       40 um halos, yet sample_in and the channelizer were placed in it.
     - The channel carries only the sample-bus wires. Both units sit east
       of the ring halo.
     - Placement run and its layout picture.
   * - R8
     - medium
     - The word clock is free-running. At 100 ppm a fixed 575-cycle tick
       slips a word every 1,250 ticks, and a strobe near a boundary moves a
       word into the next tick.
     - A tick starts at every eighth accepted word. Every unit budgets
       against the shortest tick, 572 cycles.
     - Bench run ppm: 100 ppm fast and slow with strobe jitter; the longest
       sweep read 553 cycles.
   * - R9
     - low
     - The plan's 1,720 um core gave 51.5% by its own formula and 50.4% by
       the sign-off command's.
     - Utilization is defined (cells without fill and decap, plus macros,
       over the core less the keep-out), and the core edge follows from the
       measured area.
     - The floorplan check script on each placed database.
   * - R10
     - high
     - BIST ownership held in a TAP register survives rst_n. With trst_n
       high at power-up it can come up set, and every DOUT goes unknown.
     - Ownership is a clk-domain flop that rst_n clears and only a
       synchronized TAP start sets.
     - Bench run bist: BIST, rst_n, then reception. The four-state reset
       simulation (make reset-xcheck) finds no control output unknown, on
       the RTL and on the final netlist of each whole run.
   * - R11
     - medium
     - Macros keep their contents through rst_n, so the first 64 ticks
       correlate stale history, and a replay can start at a word not written
       since the reset.
     - Detections wait 64 ticks after rst_n. The replay start is clamped to
       the first word written since the reset.
     - Bench runs resets and bist: a frame after a reset in mid-traffic and
       after BIST, with no claim before it.
   * - R12
     - medium
     - rst_n ending while spi_cs_n is low released the SPI flops at an
       arbitrary spi_sclk phase.
     - The SPI domain stays in reset until spi_cs_n has been high and leaves
       it on the next fall.
     - Bench run resets: rst_n in a FIFO read burst, then a clean transfer.
   * - R13
     - high
     - A strong C-mode frame matches a shifted T template 4 ticks early and
       claims a context. Its exact C match comes 36 ticks after that first
       detection, outside a 34-tick window, and claims a second context. The
       host receives the frame twice.
     - The window is 40 ticks: 4 early, 32 between the templates and 4
       late.
     - The window now slides from the last matching detection (R18). Bench
       run strong: each strong frame at three sub-chip shifts is queued
       once, the claims around it are at most one for its own bins and one
       for each of its tones in the band (R22), and every claim ends in a
       counted release or a record.
   * - R14
     - high
     - A claim sets valid in S3, but the start word lands only after S8. A
       slot that ends in between can serve the context with the previous
       frame's bin and start word.
     - A ready bit per context, set once the whole tag is written. The
       demodulator serves only ready contexts and reads its first words
       itself, so the claim read and the start-word registers went.
     - Murphi claim model (serve before ready is its planted fault); the
       demodulator's service assertion, which every bench run carries.
   * - R15
     - medium
     - A stronger later detection of a C-mode frame moved the tag's tick by
       32 ticks, so the reported arrival time depended on noise, and the
       match window lost its start.
     - The first tick is kept for matching only. The arrival time is the
       ring word in which the demodulator finds the end of the T-mode sync
       word, in both modes.
     - Bench run strong: identical strong frames with other noise report
       arrival ticks within 2 of each other.
   * - R16
     - high
     - Eight frames overlapping on air at distinct offsets, as the plan's
       workload had them, cannot all be received: an FSK frame occupies about
       200 kHz against the 96 kHz span of the bins. The reference model with
       ideal timing lost every frame.
     - Frames that overlap in data are received only by capture (6 dB, see
       the overlap note). The workload chains eight frames at offsets 12 kHz
       apart, each starting in the postamble of the one before.
     - Model run --capture; bench run workload (8 of 8 received).
   * - R17
     - high
     - The correlation is coherent over 320 us, so a frame near a bin edge
       lost up to 7 dB. At THRESHOLD 0x60 frames 0.3 bin or more from a bin
       centre were never detected (40 of 120 in the model).
     - THRESHOLD resets to 0x20. The extra false detections are absorbed by
       the scheduler or end in NO_SYNC.
     - Model runs at random offsets (24 of 24 received); bench runs at
       offsets across the band.
   * - R18
     - high
     - One frame is detected in bins up to 12.5 bins from its centre and in
       several ticks, so a fixed 40-tick window and a 2-bin span gave it two
       or more contexts, and the model queued most frames twice.
     - Inside a 40-tick window that slides with every match, detections
       within 2 bins belong to the frame, and within 13 bins once its sync
       word is found (R22). A context whose sync end lands within 2 ticks of
       another's is released with no count, or takes the frame from it
       (R22).
     - Bench run strong (claims around each frame); every bench run rejects
       a frame that arrives twice.
   * - R19
     - low
     - A frame's last detections, after its context is released, can claim a
       context that then absorbs the next frame within 13 bins. That frame is
       received, but its header reports the earlier detection's bin and an
       offset from it, up to 13 bins away (3 of the 8 workload frames).
     - Replaced in release 2.0 by the rule of R22, which covers this case
       as well. The retag it added (a detection 3 to 10 bins away, less than
       6 dB weaker, moving a hunting context's bin) is gone.
     - Bench runs workload and claims, and the model test's own-bin check,
       as for R22.
   * - R20
     - medium
     - The receiver listens to noise between frames, and a false detection
       that finds a false sync word fails its CRC and counts in CRC_ERRORS.
       LOSS included CRC_ERRORS and IRQ_LOSS is set at reset, so irq rose at
       the rate of false detections until the host cleared the counter, and
       the host could not tell a lost frame from noise. The strong run, whose
       four frames all reach the queue, ends with CRC_ERRORS at 1.
     - Release 1.1: LOSS is LOST or OVERRUNS not zero; CRC_ERRORS counts
       and reads as before. VERSION reads 0x02 and IDCODE 0x25742001. Made
       as an ECO on release 1.0's final database.
     - The release 1.1 bench (test plan, Release 1.1): irq low and LOSS
       clear through the coding, full-load and strong cases with IRQ_FIFO
       clear, and LOST alone and OVERRUNS alone each raising both. Run
       eco-1.1 (equivalence of the patched database with the resynthesized
       RTL).
   * - R22
     - high
     - A frame is demodulated in a context that another detection claimed:
       the last detections of a committed frame, a tone 12.5 bins from a
       carrier, a side bin or noise. The 13-bin absorb span of a hunting
       context swallows the frame's own detections, the 2-bin update lets a
       tone move a stale tag, the lowest-numbered of several matches takes a
       detection even when it is the stale one, and the first context to
       find the sync word keeps the frame. The follower is lost, or queued
       with a bin up to 12 bins away (R19's retag covered only followers
       within 10 bins and less than 6 dB weaker).
     - Release 2.0. A hunting context takes only detections within 2 bins,
       so the frame's own detections claim a context of their own; a match
       within 2 bins is chosen before a further one; an update must pass a
       score that falls a level a tick before the sync, and bin and level
       are fixed from the sync on. A hunting context
       that no detection has joined for 63 ticks is released (NO_SYNC, at
       the replay position of R24). At a second sync within two ticks, a
       live context takes the frame from holders that are stale or weaker
       (after the fine offset of R24).
       A hunting frame's tones now claim contexts of their own, which are
       released in the same way.
     - Bench run claims (nine cases: a follower at a bin edge after a
       tone, 7.5 dB weaker, 11 and 12 bins away, four chains on the
       workload's conditions, a false detection before a frame), which
       fails on release 1.0's RTL in every case (release 1.1 changed no
       part of the receiver). The model test's
       own-bin check on the same cases.
   * - R23
     - high
     - Frames are lost or queued with a wrong bin, and meters within the
       T-mode tolerance of EN 13757-4 are not heard. With every context busy
       a frame whose tone was detected first loses every own detection. A
       synced context that decodes a frame cut short keeps absorbing, for
       as long as detections within 13 bins keep its window open, the next
       frame's detections. Under PAUSE no context is live, so the first to
       reach a sync word keeps the frame even at a tone's bin, and a held
       score falls until a late side detection moves the tag. A hunting
       context held by PAUSE takes every later frame within 2 bins. The
       first-order timing loop follows only about 3% of chip-rate error.
     - Release 3.0. A lost detection is kept as a hunting tag's alternate
       bin and a failed hunt starts again there; a hunting context takes
       detections only up to 121 ticks after its claim; only a match within
       2 bins moves a window; a synced context whose signal has gone (test
       of R24), or that sees the sync word again in its data, absorbs
       nothing; scores stay under PAUSE; where neither of two contexts at
       one sync is live, the stronger takes the frame (after the fine
       offset of R24); a
       second-order timing loop and a fine step of 4. The T-mode tolerance
       is met for the chip rate, not in full for the deviation (open, see
       the interface note's Reception limits).
     - Bench run claims (full_tone_13 and full_tone_12, after_cut and
       after_cut_13, pause_sync and pause_preamble) and tmode (tmode_rate),
       each failing on release 2.0's RTL. ``make tolerance``
       (tmode_deviation) fails: frames at 80 kHz deviation on bin edges are
       not detected in their own bin.
   * - R24
     - high
     - Frames were still lost, or queued 6 to 26 kHz from their carrier.
       Under full load a T-mode frame at a bin edge, the eighth in progress,
       got no detection within 2 bins for 63 ticks of its long preamble, so
       its context was caught up and not live, and the stale scan retried it
       at its tone's bin and then released it. After a frame cut short, the
       next frame's tone on the cut frame's bin kept the average
       discriminator there above a quarter of its sync value, so the cut
       frame's context was not ended and absorbed the next frame's own
       detections. Under PAUSE a side detection stronger than the frame's
       own tag, or a retried context whose age the retry had reset, took the
       frame at the duplicate sync. The stale release waited for the replay
       to catch up, which PAUSE prevents, so a context claimed by one
       frame's last detections was held over the next frame's sync word and
       took it.
     - Release 4.0. A hunting context that is not live is released, or
       retried at its alternate bin, once its replay has passed the word 63
       ticks after its last detection (``ctx_last``), with or without
       PAUSE. At a duplicate sync the context with the smaller fine offset
       takes the frame, and live and level decide only between equal
       offsets, since a context hunting off the frame's bin runs its carrier
       loop towards its limit. A synced context is ended when its rate of
       weak chips, under half the sync word's average discriminator, passes
       a quarter. An ended context still takes its own late detections
       within 2 bins, without moving its window, so that under full load
       they claim no free context. A retry takes the alternate as if its
       detection claimed the context then: the new hunt starts at the
       alternate's replay start, and the window, ``ctx_last`` and the hunt
       span run from the retry, so a context
       claimed by a cut frame's last detection reaches a T-mode frame's
       sync word. A T-mode first byte that is no 3-of-6 code follows a sync
       word found in noise, so the context hunts on, with no count and its
       synced and ended flags and weak-chip rate cleared, and a context
       held under PAUSE that found a false sync word before its frame still
       receives the frame. Open: T-mode frames at 80 kHz deviation
       away from a bin centre are not detected in their own bin, because the
       correlator's templates are those of 50 kHz deviation and the sweep
       has no cycles for a third template (as in R23). Off the nominal
       deviation, bin and offset are not held within 2.6 kHz of the carrier
       at any offset, with the carrier loop's step of 4 and the second-order
       timing loop of release 3.0. A context claimed after the sync word can
       show a smaller fine offset than one at the frame's own bin
       (demodulator note, Duplicate contexts), and no case has it.
     - Bench run claims (full_tmode_13, after_cut_tone, after_cut_pair,
       pause_side, pause_retry and pause_stale), each failing on release
       3.0's RTL and passing on release 4.0's (claims run through the
       sign-off command's bench at commit 80cdf65). ``make tolerance``
       (tmode_edge and tmode_carrier) fails on both, as listed misses. On
       the model of commit c3742d9, ``python3 context_runs.py`` run from
       model/ (40 random runs of each of six families of these cases) gives
       40 of 40 in every family.
   * - R26
     - high
     - Nets into the SRAMs broke the antenna rule in the GDS: on release
       4.1's final GDS, read with the metal and gates inside the macros and
       a driver or diode counted only from the metal that joins it, queue1's
       B_ADDR[5] read 239 on Metal3 and B_ADDR[8] 230 on Metal2, against
       200. The flow's antenna check passes them. Rows stop at the 40 um
       halo, so any diode stood 40 um or more from its pin, and the SRAM's
       own Metal2 takes up to 41% of an input's ratio (its LEF's partial
       metal area over gate area, 81.5 at the 2P macro's A_ADDR[7]).
     - Release 4.3. Every SRAM input has a diode beside its pin, in rows
       that reach into the halo on the pin edge, 3 um from the macro, which
       leaves the kit's 1.8 um of PWell (NW.b1) to the macro's NWell, and
       held there by an exclusive region, and every gate that an SRAM
       output drives has one at its side. Each post-route repair round
       puts a pin diode that a new buffer took away back on its pin's net.
     - The stricter antenna run on release 4.3's final GDS (``make
       antenna-strict``, no gate over 220, two at 200.6 on a scan flop of
       the frame queue) and that layout's sign-off drc.
   * - R25
     - high
     - T-mode frames were still lost, and frames queued up to 9 kHz off.
       Under full load a T-mode frame's own bins went quiet for over 40
       ticks in a long preamble, so its next detections found the window
       closed, and 6 ticks before its sync word ended the stale scan retried
       its context at a tone. A context claimed a few chips before a sync
       word, once RX_EN was set again, showed a small fine offset because
       its loop had hardly moved, and took the frame from the context at
       the frame's bin. Off the nominal deviation a chip 1 and a chip 0
       push the carrier loop in opposite directions, so unbalanced data
       biased it by up to 3.5 kHz. T-mode frames that the correlator
       detects only in their tone's bins, at 80 kHz deviation away from a
       bin centre or off the chip rate near the band edges, are lost.
     - Release 4.1. A hunting tag takes its own bins' detections (within 2
       bins) for 63 ticks after the last one, within its hunt span. A
       context that hunted under 16 chips before its sync counts as the
       largest fine offset at a duplicate sync. The carrier loop steers
       only on chips after a transition, by 4 in the hunt and 8 past the
       sync word. Open: frames detected only in their tone's bins. Mirror
       retries (a failed hunt retried 12 bins away) and a test of the
       carrier error's average at the sync word were tried on the model
       and not kept (run record of release 4.1). The T-mode tolerance of
       EN 13757-4 is met for the chip rate and the deviation near a bin
       centre, not at 80 kHz away from one (as in R24). Bin and offset are
       not held within 2.6 kHz with the chip rate and the deviation both
       off.
     - Bench run claims (full_tmode_long, late_claim and narrow_top), each
       failing on release 4.0's RTL and passing on release 4.1's.
       ``make tolerance`` (tmode_deviation, tmode_edge, tmode_wide_stale
       and tmode_slow_top) fails on both, as listed misses. On the model
       of commit 9f1e316, ``python3 context_runs.py`` gives 40 of 40 in
       eight of nine families and 39 of 40 in pause_side (one record
       2.3 kHz off), and ``python3 reception_limits.py`` gives the figures
       of the interface note's Reception limits and Frame queue.
   * - R21
     - high
     - The base holds no spare cells. Release 1.1's fix put 49 gates and 11
       diodes into free sites, so once the base masks are made, any such
       fix needs a new base.
     - Release 1.2: a spare-cell base (65 clusters of 13 spares, 845 in
       all, on a regular grid) under release 1.1's change, made in metal
       only.
     - Run record of release 1.2: base checks (spread 192.6 um against
       260), release 1.2's frozen base_layers and the base-layer XOR of its
       GDS against the base's.
   * - S1
     - high
     - The base keeps the pad ring, so its routing top_layer item fails on
       the 32 bond-pad ports, and a pending row applies only to its own
       configuration's name: the base's run ends FAIL.
     - A 'tool:' row for makalu_base (and makalu_1p2) in signoff/pending.
     - The base's run: SIGNOFF PARTIAL, open only routing.
   * - S2
     - medium
     - The router also moves neighbouring nets, so a ceiling on
       nets_rerouted taken from the changed nets alone fails the goals
       check.
     - The ceiling comes from the stripped nets and release 1.1's
       neighbours, checked on a development build.
     - Development build: 130 rerouted for 20 stripped (release 1.1's ratio
       alone would have allowed 32); ceiling 163.
   * - S3
     - medium
     - The frozen placement item compares positions only, and equivalence
       passes a resized cell, so a base stage that resizes a released cell
       passes unseen.
     - The base's own goals: cells moved, resized and removed at most 0,
       added at most the spares and ties.
     - The base's run: goals 8 of 8 (added 1170, moved, resized and
       removed 0).
   * - S4
     - medium
     - The GDS fill writes Metal1 to Metal5, Activ and GatPoly fill, and
       the frozen check compares database cells, not masks, so a changed
       base mask would pass.
     - Metal fill is made again around the new wires, and an XOR of the base
       layers against the base's GDS must find no difference.
     - ``make base-layers`` on release 1.2 (and its bad input, release 1.0
       against the base, which differ).
   * - S5
     - low
     - The spread check's bad input is the routed base, which CI does not
       build.
     - Its bad-input run is part of ``make signoff``.
     - ``make base-checks`` in the base's line of ``make signoff``.
