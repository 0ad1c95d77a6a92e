run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
place-1710,2026-12-21,uncommitted,place,-0.618,-2.153,-0.574,221.8,,735289,44544,first placement of the RTL; 53.8% full so the core edge moved to 1738
place-1738,2026-12-21,uncommitted,place,-1.202,-8.327,-0.571,217.8,,747235,45208,52.5% full; sample_iq to det_tick misses its bound by 1.2 ns
place-1744,2026-12-22,uncommitted,place,-1.403,-9.277,-0.572,217.6,,747188,45207,52.1% full from its cell area; RTL changed before the check
place-1744-rebuild,2026-12-22,uncommitted,place,-0.998,-15.287,-0.577,216.5,,752834,45630,newer RTL rebuilt by make check-floorplan; 52.2% full; all six floorplan checks pass
l6-1710,2026-12-22,535931b,scan,-0.568,-4.936,-0.537,,,685604,41827,LANES 6; setup not repaired at placement; buf_1 fanout chains on the demodulator's control
l6-1715,2026-12-22,4486c4f,scan,0.270,0.000,-0.523,,,685537,41818,repair_timing -setup after detailed placement; core edge 1715 for 52%
l6-final,2026-12-22,27cbd5f,scan,-0.007,-0.013,-0.527,,,685950,41878,frozen RTL; 8 chains of 699 to 700 flops
cts-1710-stock,2026-12-22,uncommitted,cts,0.024,0.000,0.046,,,767907,,stock tree: gated branches unbalanced (latency 1.07 to 3.33 ns); 724 hold buffers
cts-1710,2026-12-22,uncommitted,cts,0.076,0.000,0.045,,,755478,,gates moved onto the register tree by latency; buffers every 200 um; clk 2.03 to 2.74 ns slow; 339 hold buffers
route-1710,2026-12-22,uncommitted,final,-0.272,-1.108,-0.084,0,0,759020,,extracted; 2 antenna nets; SRAM input hold and shift hold from sample_data fail; first GDS and fill
back-1715,2026-12-22,3ee5547,final,-0.044,-0.211,-0.090,0,16,779680,46160,stitched database; SRAM input hold at fast; DRC only TV2.a and TV2.b at the pad straps; LVS passes
back-1715-rc,2026-12-22,3ee5547,final,0.164,0.000,-0.063,0,,781262,,per-corner RC in estimates; 31-buffer repair chain removed at the tree; 2 antenna nets; before post-route hold repair
final-ee43f68,2026-12-22,ee43f68,gds,-0.342,-2.818,-0.104,0,16,781438,46262,whole sign-off: 23 checks pass; setup and hold misses, 2 antenna nets, 16 TopVia2 DRC markers, bond-pad ports above Metal5
back-1715-final,2026-12-22,uncommitted,gds,0.164,0.000,0.038,0,16,782059,46289,post-route repair on extracted wires: 47 hold and 4 repair buffers; 1 antenna net; 5 slew and 2 capacitance pins over at slow; power 49.6 mW; drop 0.66%
clean-722c462,2026-12-22,722c462,signoff,0.181,0.000,0.041,0,1,786359,46603,make signoff from a clean clone at a 1760 um core: SIGNOFF FAIL on one TM2.b notch and on pending rows now passing; 52.5% routed; 0 antennas
clean-22aaa77,2026-12-22,22aaa77,signoff,0.191,0.000,0.051,0,1,786301,46612,make signoff from a clean clone: SIGNOFF FAIL on one Slt.c.TM2 marker (pad strap carried over a stripe to 32.8 um); 26 checks pass; 1 antenna buffer
clean-66a5d8e,2026-12-22,66a5d8e,signoff,0.181,0.000,0.041,0,0,786359,46603,make signoff from a clean clone: SIGNOFF OPEN with 28 checks passed; open only the routing tool row and the control mutants
clean-530a0a2,2026-12-22,530a0a2,signoff,-0.021,-0.021,-0.025,0,,787333,,make signoff from a clean clone with the ECO stage, the rebuilt clock tree and the RTL fixes; slack misses at one setup and one hold endpoint; stopped in its sign-off step before drc, mutants and the final checks
clean-b3e0552,2026-12-23,b3e0552,signoff,0.082,0.000,0.050,0,0,787368,46760,make signoff from a clean clone with two ECO rounds and no pin swaps: every timing item met; SIGNOFF FAIL only on pending rows with nothing left under them (slack and record); open routing (tool row) and control mutants; 27 checks passed
clean-7a0c6f0,2026-12-23,7a0c6f0,signoff,0.082,0.000,0.050,0,0,787368,46760,closing run: make signoff from a clean clone (made at 4d95146 and moved to 7a0c6f0 before sign-off); SIGNOFF OPEN with 29 checks passed; open only routing (tool row) and control mutants; flow results equal to clean-b3e0552
clean-4463354,2026-12-23,4463354,signoff,0.016,0.000,0.051,0,0,784302,46732,closing run: make signoff from a clean clone of e2f2bfa (new clock tree) moved to 4463354 during routing (bench and pending only); SIGNOFF FAIL only on the record check (16 excepted endpoints that are antenna-diode pins); control mutants 14 of 20 met; open routing (tool row); 29 checks passed
clean-4463354-rerun,2026-12-23,3f0cd26,signoff,0.016,0.000,0.051,0,0,784302,46732,the sign-off command run again on the build of clean-4463354 after runs/signoff.csv was recorded from it: SIGNOFF OPEN with 30 checks passed; open only routing (tool row)
clean-b4201a8,2026-12-23,b4201a8,signoff,0.016,0.000,0.051,0,0,784302,46732,closing run: make signoff THREADS=8 from a clean clone of d6f7939 moved to b4201a8 during fill (bench and documents only); SIGNOFF OPEN with 30 checks passed and open only routing (tool row); every database from routing to the final one byte-identical to clean-4463354's; make signoff exit 0
eco-1.1,2026-12-24,da26ac5,signoff,0.017,0.000,0.047,0,0,784318,46748,release 1.1: make eco-1p1 THREADS=8 on a clean clone whose release 1.0 build (make finish views at 6a62882) is byte-identical to clean-b4201a8's; then make signoff at da26ac5; makalu_1p1 SIGNOFF OPEN with 31 checks passed and open only routing (tool row); 49 gates added and 45 removed; 1.0 in the same run SIGNOFF OPEN with 30 passed
clean-18bde07,2026-12-24,18bde07,signoff,0.017,0.000,0.047,0,0,784318,46748,make signoff THREADS=8 from a clean clone of 18bde07 in 2 h 17 min: both releases rebuilt; makalu SIGNOFF OPEN with 30 passed and makalu_1p1 SIGNOFF OPEN with 31 passed; both open only routing (tool row); final checks of both passed with the planted keep-out run on the ECO's own database; release 1.1's stricter antenna run with the first diode list 8 gates over 200 and 4 over 220
clean-c3285cc,2026-12-24,c3285cc,signoff,0.017,0.000,0.048,0,0,784318,46747,release 1.1's run: make signoff THREADS=8 from a clean clone of c3285cc (03:21 to 06:10); release 1.0's databases byte-identical to clean-18bde07's; makalu_1p1 SIGNOFF OPEN with 31 passed and makalu SIGNOFF OPEN with 30 passed; both open only routing (tool row); final checks of both passed; release 1.1's stricter antenna run 0 gates over 200
release-1.1,2026-12-24,c3285cc,signoff,0.017,0.000,0.048,0,0,784318,46747,signoff run --release on clean-c3285cc's release 1.1 build (04:44 to 06:10): SIGNOFF FAIL with 31 passed; failed only routing (tool row)
clean-66101e5,2026-12-25,4d9c838,signoff,0.153,0.000,0.051,0,0,798911,41953,release 2.0: make signoff THREADS=10 from a clean clone of 66101e5; third post-route round added (540a1c2) and given a slew repair (18ffc6b) in the same clone; sign-off at 4d9c838 (03:39 to 04:43): SIGNOFF OPEN with 29 passed and only routing open (tool row); every final check passed; stricter antenna run 32 gates over 200 and 10 over 220
clean-c00e037,2026-12-25,e23f023,signoff,0.160,0.000,0.050,0,0,829420,43866,release 3.0: make signoff THREADS=10 from a clean clone of c00e037 (07:31); sign-off step at e23f023 in the same clone with the flow up to date (08:55 to 10:32): SIGNOFF OPEN with 28 passed and open only routing and mutants (both tool rows); every final check passed; stricter antenna run 22 gates over 200 and 4 over 220
clean-942e16f,2026-12-25,6b476f3,signoff,0.117,0.000,0.051,0,2,864240,46117,"release 4.0: flow in a clean clone at 942e16f (RTL and flow inputs of c64818f, 13:07); sign-off step at 6b476f3 in the same clone (14:51 to 16:49): SIGNOFF FAIL with 27 passed, failed drc (M2Fil.h 24.77% in one window, one M2.b notch), open routing and mutants (tool rows); final checks passed at d8c3938 after an Icarus rewrite; stricter antenna run 26 gates over 200 and 6 over 220"
fill-ee4b570,2026-12-25,ee4b570,signoff,0.117,0.000,0.051,0,0,864240,46117,"release 4.0: GDS stages of ee4b570 (Metal2 fill of 2 um squares first, one metal patch) on a copy of clean-942e16f's build; make signoff THREADS=10 (16:49 to 18:47): SIGNOFF OPEN with 28 passed and open only routing and mutants (tool rows); drc 3 of 3; every final check passed"
clean-9f1e316,2026-12-26,f1af6cd,signoff,0.133,0.000,0.049,0,0,864211,46186,"release 4.1: flow in a clean clone started at 9f1e316 (02:18) and brought to 77c93b3 before its fill stage; runs/signoff.csv recorded from its build (f1af6cd); make signoff THREADS=14 at f1af6cd (05:02 to 07:15): SIGNOFF FAIL with 26 passed, failed gatesim (final netlist claims run, no verdict in 20 minutes) and electrical (history SRAM A_MEN slew 0.845 ns against 0.595), open routing and mutants (tool rows); our floorplan check failed utilization 55.1%; stricter antenna run 16 gates over 200 and 4 over 220"
eco-31a95d2,2026-12-26,31a95d2,final,0.133,0.000,0.049,0,,864215,,"release 4.1: third ECO round and later stages of 31a95d2 on a copy of clean-9f1e316 build (nor2b_1 to nor2b_2 on the A_MEN driver): signoff electrical alone still fails, A_MEN 0.5962 ns against 0.5952 at slow; 75a7eb6 gave the same round"
clean-83dabea,2026-12-27,83dabea,signoff,0.122,0.000,0.050,0,0,864505,,"release 4.2: pin-edge rows and a diode beside each SRAM input and gate on an SRAM output (2,254 diodes); flow in a work tree of ba0c297 flow inputs from 07:20, third ECO round and later stages run again at 83dabea after its slew fallback crashed; stricter antenna run 2 gates over 200 (200.5) and 0 over 220; make signoff THREADS=12 from 09:43: electrical failed 33 of 37 (ring0 A_DOUT[41] 68.51 fF and queue0 B_DOUT[7] 67.63 fF against 64), drc failed NW.b1 at 207 places beside the ring banks' pin rows (2.10 um from the macro), lvs 24 of 24, slack 78 of 78, 24 checks passed by 11:57 with gatesim and mutants still running"
eco3-609c0b1,2026-12-27,609c0b1,final,0.122,0.000,0.050,0,0,864534,,"release 4.2 layout: third ECO round and later stages of 609c0b1 on a copy of clean-83dabea build (A_MEN and two SRAM read-data pins buffered; 2,256 diodes); stricter antenna run 2 gates over 200 (200.5) and 0 over 220; signoff --only lock,logic,layout,decks,timing,levels,goals,record from 10:32: electrical 37 of 37, slack 78 of 78, lvs 24 of 24, routing open on its tool row, drc, ir and rtl still running at 11:57; utilization 55.4%"
clean-1814,2026-12-27,78b6d6f,eco,-0.090,-0.775,-0.087,0,0,,,"core edge 1,814 um: stopped in its first post-route round, since the scan stage read 48.9% (772,394 um2), under the floorplan check band; global route -1.055 ns after repair"
clean-82c45f4,2026-12-27,82c45f4,signoff,0.103,0.000,0.050,0,0,863923,,"release 4.3: core edge 1,808 um (die 2,508 um), pin-edge rows 3 um from the macros, claims run in two parts; flow from synthesis at 12 threads 15:01 to 16:22; utilization 52.4% final and 49.1% at scan; stricter antenna run 2 gates over 200 (200.6) and 0 over 220; signoff -j 12 --record at d46521a from 16:30 to 18:31: SIGNOFF OPEN, 28 passed, open mutants and routing (tool rows), drc 3 of 3, lvs 23 of 23, gatesim 24 of 24, electrical 37 of 37, slack 78 of 78"
