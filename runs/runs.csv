run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
place-1,ace_engine,synth,,,,,,690849,52411,first synthesis 06:00; cells and area without 54341 ABC buffers; 4646 flops; sets the outline
place-1,ace_engine,synth,,,,,,571307,38127,synthesis 07:02; without 9814 ABC buffers; 5434 flops
place-1,ace_engine,floorplan,,,,,,1293902,,07:02; cells and banks at 50% of the 2591950 um2 core; die 1657.92 x 1580.04
place-1,ace_engine,place,0.403,0.000,-0.547,0,not run,1320763,47173,07:07; slow func ideal clocks; 3114 buffers; 51.0%; hold is the banks' A_DIN
place-1,ace_top,synth,,,,,,350596,15230,synthesis 07:08; without 901 ABC buffers; 5278 flops
place-1,ace_top,place,-1.315,-11.658,-0.338,87083,not run,11160928,23390,07:29; sum memory A_DOUT to u_merger.word_data; cells spread along the channels
place-1,ace_top,synth,,,,,,360489,15543,synthesis 08:04 with the sum capture registers; without 888 ABC buffers; 5485 flops
place-1,ace_top,place,0.688,0.000,-0.498,54625,not run,11166650,23235,08:07; soft blockages over the channels; u_sumsq pins against u_engine_3
place-1,ace_top,floorplan,,,,,,11140683,,09:02; die 3661.92 x 3254.58; area includes engines and sum memories
place-1,ace_top,place,0.665,0.000,-0.489,36379,not run,11166420,23206,09:02; pin channels east of each sum memory; own area 50%; overflow is u_sumsq tie nets over u_engine_3
route-1,ace_engine,place,,,,0,,,,10:55; outline 1924.32 x 1360.80; scan chains stitched after global placement (2 x 2717 flops)
route-1,ace_engine,route,,,,0,0,,,"11:47; routed with no violation; first sign-off: hold -0.045 ns (fast) on 17 endpoints, SRAM A_DOUT 78 fF against 64, one clock buffer with fanout 16, scan_in[1] unbuffered"
route-1,ace_engine,route,,,,0,0,877422,54471,"12:21; 25% capacitance margin, 0.2 ns hold margin, clock nets split to 8 loads; 57.0% utilization; sign-off: hold -0.057 ns (fast, 12 endpoints), setup -0.045 ns (1 endpoint), typical clock-pin slew 158.8 ps on one flop"
route-1,ace_engine,eco,,,,,0,,,"12:50; timing ECO on the routed engine: 1 clock-pin buffer, 1 resize, 50 hold buffers, 105 nets rerouted with no violation"
route-1,ace_top,cts,-3.11,-3084.79,,,,,,"13:27; hold repair found no path, because the flow's rewritten constraints had lost the crossings' pins (scan_replace) and held no hold path anywhere"
route-1,ace_top,cts,,,,,,,,"13:33; constraints from synthesis: 5783 hold endpoints under the 0.2 ns margin, 5307 hold buffers, legalization failed (DPL-0036)"
route-1,ace_top,grt,,,,0,,,,13:37; hold margin 0.05 ns: 919 hold buffers after the tree; no global-route overflow with the top's own layer adjustments; repair after global routing crashed (signal 11) and is left out
route-1,ace_top,route,,,,0,0,595239,29309,14:40; routed with no violation after five rounds of antenna repair; 892 engine-pin diodes; own-area utilization 56.6%
route-1,ace_top,signoff,-2.093,,-0.342,,not finished,,,14:44; first whole run before the ECO: 179 setup and 71 hold endpoints (slow); recovery -1.50 ns; 833 unlisted crossings; DRC running at landing
route-1,ace_top,eco,-1.045,,0.100,,,,,"15:00; ECO on the nominal extraction: 44 clock-pin buffers, 36 repair buffers, 796 hold buffers; incremental global routing stopped after 30 minutes"
route-1,ace_engine,signoff,0.111,0.000,0.078,0,0,878266,54522,12:52; whole run after the ECO: every check passes but its record (recorded afterwards); DRC with extra rules 0 markers
route-1,ace_engine,signoff,0.111,0.000,0.078,0,0,878266,54522,"14:30; recorded whole run: 28 checks pass, record fails on three figures missing from runs/signoff.csv (recorded at 16:09)"
route-2,ace_engine,cts,,,,,,,,16:33; a buffer every 300 um (100 before) and a 0.1 ns hold margin; mean flop clock arrival 2.06 ns after the tree (flow) against 2.84; 711 hold buffers
route-2,ace_engine,route,,,,0,0,,,"16:53; routed with no violation; flops and SRAM clock pins clocked 1.34 to 1.94 ns after the pin (slow corner, nominal extraction) against 2.11 to 2.78"
route-2,ace_engine,eco,,,,,0,,,17:04; 109 hold buffers and 222 nets rerouted; one antenna violation repaired with a diode in a second routing round
route-2,ace_engine,signoff,0.196,0.000,0.068,0,0,811795,50955,17:23; whole run with --record: SIGNOFF PASS (28 checks); 54.5% utilization; DRC with the extra rules and LVS clean
route-2,ace_top,cts,,,,,,,,17:22; engine clock pins balanced to 1.87 to 1.90 ns and the top's branches aimed at 3.47 ns (flow/ace_top/clock_balance.tcl); 265 hold buffers
route-2,ace_top,grt,,,,0,,,,"17:25; scan_mode held at 0 in the flow; repair after global routing without a crash: 20 setup endpoints, 213 hold buffers"
route-2,ace_top,route,,,,0,0,,,"18:17; 27 minutes of detailed routing, 202 antenna diodes in two rounds; sign-off pre-check: setup -1.29 ns on 150 endpoints, recovery -0.49 ns"
route-2,ace_top,eco,,,,,0,,,"18:57; 26 clock-pin buffers, 21 repair buffers, 727 hold buffers, 1663 nets rerouted in under a minute of incremental global routing, 22 diodes"
route-2,ace_top,signoff,-0.948,-18.34,-0.108,0,0,595590,29428,"19:03; whole run with --record: SIGNOFF OPEN (27 checks pass incl. DRC and LVS; slack, clocks, electrical open); 56.6% own-area utilization"
route-3,ace_engine,cts,,,,,,,,21:48; rebuilt from the tree with a 0.15 ns SRAM clock lead; 747 hold buffers (flow)
route-3,ace_engine,eco,,,,,0,,,22:17; extraction scaled to each corner (slow 1.12; fast 0.88); 120 hold buffers; 5 repair buffers; 251 nets rerouted
route-3,ace_engine,signoff,0.320,0.000,0.088,0,0,812583,,22:28; whole run with --record: SIGNOFF PASS (28 checks); 54.5% utilization; flops clocked 1.51 to 1.98 ns and SRAMs 1.54 to 1.60 ns at slow
route-3,ace_top,grt,,,,60,,,,23:00; 30 rounds after the input stage's cells moved into the spine and ties shared (4568 inputs on 1371 cells): GRT-0116 at the frame channel's mouth
route-3,ace_top,grt,,,,0,,,,23:12; 100 rounds: no overflow but frame nets detoured along the die's edges and 6 repair buffers found no row (DPL-0036)
route-3,ace_top,grt,,,,0,,,,23:50; Metal3 and above counted in full at the top: no overflow; 99 hold buffers; WNS +0.088 ns after repair (flow estimate)
route-3,ace_top,route,,,,0,0,,,01:30; 100 minutes of detailed routing; 315 antenna diodes in five rounds
route-3,ace_top,eco,-1.539,-67.74,,,,,,01:31; before the ECO on the slow corner's scaled extraction: 221 endpoints (flow reading)
route-3,ace_top,eco,-0.47,,0.03,,0,,,01:47; after round 1 (29 clock-pin buffers; 32 repair buffers; 97 hold buffers; 531 nets rerouted) on its extraction
route-3,ace_top,eco,,,,,0,,,02:11; round 2 run by hand after the ECO script's naming fix: 9 resized; 9 repair buffers; 26 hold buffers; 100 nets rerouted
route-3,ace_top,signoff,-0.566,-6.345,0.050,0,0,566024,25848,02:11; whole run with --record: 27 checks pass incl. DRC and LVS; slack and electrical open; FAIL from a stale clocks row in the pending list (removed); 54.5% own-area utilization
route-4,ace_engine,eco,,,,,0,,,03:47 to 04:00; final; ECO and views again with the fourth pass's scripts and none of their new settings: database; DEF; netlist; views and abstract byte-identical to the signed-off engine
route-4,ace_top,eco,,,,,0,,,03:40; first try with driver sizing of registers: 141 flops resized; 1048 nets; incremental global routing still in maze routing after 27 minutes; stopped
route-4,ace_top,signoff,0.032,,0.050,0,0,566579,25852,04:19; run A: three ECO rounds (extraction read first; driver sizing; last round resizes only); whole run without --record; 28 checks pass; capacitance on u_sumsq A_DOUT[6] 65.09 fF against 64; flat -0.144 ns; clock skew 0.785 ns
route-4,ace_top,signoff,0.032,,0.050,0,0,567428,25893,05:04; run B: four rounds with the clock window; whole run without --record; capacitance on u_sumsq A_DOUT[6] 65.07 fF; flat -0.148 ns; clock skew 0.601 ns (pass)
route-4,ace_top,signoff,-0.010,-0.017,0.050,0,0,567758,25915,05:46; run C: run B and memory output buffers; whole run with --record: SIGNOFF OPEN; 29 checks pass; recovery -0.010 ns on rst_n; flat -0.181 ns; clock skew 0.602 ns (pass); port checks pass
route-4,ace_top,eco,,,,,,,,06:13; run D (input buffer moved to the rst_n pin) stopped in round 1 with FLW-0943: one antenna violation left after 5 rounds of repair
route-4,ace_top,signoff,0.117,0,0.048,0,0,567602,25900,07:16; run E: run C and a sg13g2_buf_16 at the rst_n pin; whole run with --record: SIGNOFF PASS (30 checks); flat -0.069 ns with the kit's cell library (-0.001 ns on rst_n with the flow's copy); clock skew 0.602 ns (pass); own checks and port checks pass apart from flat timing
clean-1,ace_engine,route,,,,0,0,,,08:24 to 09:01; make top on a clean checkout of 8fda3c0: engine from synthesis to views in 37 minutes; netlist; DEF; views and abstract byte-identical to the signed-off engine; GDS geometry identical
clean-1,ace_engine,signoff,0.320,0.000,0.088,0,0,812583,,10:53; whole run with --record: SIGNOFF PASS (28 checks); figures unchanged; 13:06 again with the engine bench's reset_core and geometry_edge runs: SIGNOFF PASS; mutants 27 of 30 and 16 of 20
clean-1,ace_top,route,,,,0,0,,,09:02 to 12:05; detailed placement mirrored 8772 instances (8773 in the third pass) and the top became a new layout; no overflow; 2 h 51 min of detailed routing; 275 diodes in five rounds; 3 antenna violations left to the ECO
clean-1,ace_top,eco,0.064,,0.05,,0,,,12:05 to 13:14; four rounds; the fourth round's repair_design inserted 2 fanout buffers timed without parasitics (flow reading +0.064 ns after its sizing)
clean-1,ace_top,signoff,-0.729,-1.578,0.051,0,0,566844,25835,13:17; whole run with --record: SIGNOFF FAIL; 29 checks pass; setup -0.729 ns on 7 endpoints through fanout14883 (sg13g2_buf_1); flat -0.880 ns; clock skew 0.623 ns (pass); port checks pass
clean-1,ace_top,eco,0.064,,,,0,,,13:23 to 13:41; run F: rounds 4 and 5 with the fixed ECO on the clean build's round-3 result; round 5 read -0.70 ns at its start and resized 15 cells
clean-1,ace_top,signoff,-0.019,-0.019,0.051,0,0,,25837,13:41; run F: SIGNOFF FAIL (slack; levels for want of the engine report in its copied build folder); setup -0.019 ns on 1 endpoint; the resized fanout buffer's rerouted net grew from 165 to 205 fF
clean-1,ace_top,eco,0.063,,,,0,,,13:46 to 13:51; run G: round 6 on run F's result; 2 cells resized; 5 nets rerouted
clean-1,ace_top,signoff,0.065,0,0.051,0,0,566942,25837,13:51; run G: whole run with --record: SIGNOFF PASS (30 checks); flat -0.128 ns with the kit's cell library; clock skew 0.602 ns (pass); own checks and port checks pass apart from flat timing
closure-1,ace_top,place,-0.369,-0.369,-0.327,,,490195,21189,16:21; reset synchronizers at their pins and reset trees; new engine views; placement estimate with the platform RC; worst path the accumulator's square
closure-1,ace_top,grt,0.056,,0.050,0,,,,16:31; adjustments 0 above Metal2 as before; repair left +0.056 ns on the platform RC
closure-1,ace_top,grt,0.062,,0.050,0,,,,16:36; run exp3: Metal3 0.15 and 0.1 above; no overflow
closure-1,ace_top,grt,,,,78,,,,16:40; Metal2 0.45 Metal3 0.3 and 0.15 above: GRT-0116
closure-1,ace_top,route,,,,0,0,,,16:42 to 17:36; run exp3: first detailed route 33 min and three antenna rounds; 53 min in all against 2 h 51 min on the clean build
closure-1,ace_top,grt,,,,5,,,,16:55; layer RC from the extraction and Metal5 at 0.1: overflow 5 at the frame bus's mouth
closure-1,ace_top,grt,-0.557,-9.5,0.050,0,,,,17:28; run H: Metal5 at 0; repair on the fitted and scaled RC left -0.557 ns on 8 store clock-gate enables
closure-1,ace_top,route,,,,0,0,,,17:29 to 18:18; run H: first detailed route 26 min; 115 + 6 + 1 diodes in three antenna rounds; 50 min in all
closure-1,ace_top,eco,-0.480,,-0.030,,,,,18:20; run H ECO round 1 start on the extraction (clean build: -1.38 ns); 285 cells changed; no fanout violation
closure-1,ace_engine,eco,0.310,,-0.030,0,,,,18:03 to 18:51; make engine from an empty build folder in 48 min; placement DEFs equal the clean build's; ECO with diodes off their nets changed 124 cells; not signed off
closure-1,ace_top,signoff,0.220,0,0.051,0,0,567477,25872,19:32 to 19:51; run H: whole run with --record: SIGNOFF FAIL (electrical: 6 scan-enable pins over the slew limit and scan_en without a port buffer); 29 checks pass; port register skew 0.260 ns
closure-1,ace_top,own-checks,0.220,,0.031,,,,,"19:47 to 20:13 on run H: flat timing, views check, four-state, floorplan, TopMetal2, scan shift, the strict antenna deck and both port checks pass; clock tree fails (clk skew 0.810 ns and rd_clk 1.002 ns at the slow corner)"
closure-1,ace_engine,signoff,0.320,0,0.088,0,0,812583,51006,"18:03 to 19:48 on run G's engine with the new bench: 29 checks pass (DRC with the extra rules, LVS, mutants 29 of 30); gatesim errored on checkout files replaced during the run; --only gatesim passed 12 of 12 at 19:56"
release-candidate,ace_engine,signoff,0.189,0,0.068,0,0,814711,51129,22:17 to 00:17; make signoff from a clean clone of 264ca78 (engine built 21:47 to 22:17): SIGNOFF PASS with --record; 29 checks; DRC with the extra rules 0 markers
release-candidate,ace_engine,release,0.189,0,0.068,0,0,814711,51129,started by hand beside the run: signoff run --release on the same build: SIGNOFF PASS; 30 checks in 25 min
release-candidate,ace_top,grt,0.034,,,0,,,,22:30; no overflow; -0.73 ns before repair; hold after repair left -0.124 ns on u_core_reset.stage_1 SCD in the flow's own constraints
release-candidate,ace_top,eco,0.22,,0.05,,,,,"23:33 to 02:22; entered at -0.26 ns (run H -0.48); six rounds changed 93, 56, 24, 4, 1 and 0 cells in 54, 28, 33, 36, 5 and 3 min; each buffering round's detailed route began near 9,000 violations (diodes put back inside incremental global routing); make stopped at 02:26:55, 30 s into the top's sign-off (this row had said after round 4)"
release-candidate,ace_top,eco-replay,,,,,,,,"02:40 to 02:47 next session, in a copy: one buffering ECO round with the diodes off before incremental global routing, on the final database: 4 nets routed again, 15 violations at the 0th iteration, 7 min (fix a3e97b3)"
release-candidate,ace_top,signoff,0.224,0,0.050,0,0,564835,25766,"02:39 to 02:57 next session, by hand on the same build with --record: 29 checks pass; electrical failed only on its pending row, with nothing failing under it"
release-candidate,ace_top,signoff,0.224,0,0.050,0,0,564835,25766,"02:59 to 03:21, same build, pending row removed, own output folder: SIGNOFF PASS, 31 checks; IR 0.078%; power 164.34 mW; port register skew 0.285 ns (clk) and 0.217 ns (rd_clk) in functional mode"
release-candidate,ace_top,own-checks,0.224,,0.050,,,,,"02:57 to 03:43 by hand: OWN CHECKS PASS; flat clk skew 0.625 ns, insertion 4.832 ns, rd_clk skew 0.348 ns; strict antenna worst 206.5, none over 220; REMAP PASS; STREAMS IDENTICAL on all 12 runs; by hand to 03:59"
release-1.0,ace_engine,signoff,0.189,0,0.068,0,0,814711,51129,"03:38 to 06:19; make signoff SIGNOFF_FLAGS=--record on a clean clone of eb96807 (engine built 02:55 to 03:38): SIGNOFF PASS, 29 checks; DRC with the extra rules 0 markers"
release-1.0,ace_engine,release,0.189,0,0.068,0,0,814711,51129,"06:19 to 06:49, started by hand on the same build: signoff run --release: SIGNOFF PASS, 30 checks"
release-1.0,ace_top,grt,-0.310,,0.050,0,,,,03:52; no overflow; repair left -0.310 ns at u_store.entry[11].u_gate GATE in the flow's view (release candidate +0.034); hold +0.050 after 134 buffers
release-1.0,ace_top,eco,0.21,,0.05,,,,,"04:55 to 06:44; entered at -0.36 ns; six rounds changed 181, 69, 48, 62, 3 and 0 cells in about 26, 36, 15, 8, 6 and 5 min; first detailed routes began with 3386, 1035, 320 and 386 violations; round 2 entered at -1.97 ns (round 1's hold buffer on frame_valid with 0.296 pF unseen) and needed five antenna rounds"
release-1.0,ace_top,signoff,0.206,0,0.050,0,0,566481,25860,"06:46 to 07:08 inside make signoff with --record: SIGNOFF PASS, 30 checks; IR 0.071%; power 164.62 mW; port register skew 0.357 ns (clk) and 0.235 ns (rd_clk) in functional mode"
release-1.0,ace_top,release,0.206,0,0.050,0,0,566481,25860,"06:46 to 07:19, started by hand on the same build: signoff run --release: SIGNOFF PASS, 31 checks"
release-1.0,ace_top,own-checks,0.206,,0.050,,,,,"07:08 to 07:55 inside make signoff: OWN CHECKS FAIL on clock-tree-check (clk skew 0.712 ns against 0.7 at the slow corner, insertion 4.899 ns; rd_clk 0.369 ns) and antenna-strict-top (2 gate shapes at 275.6 near u_engine_1's clk pin); flat timing, views, scan shift, four-state, floorplan and TopMetal2 pass; REMAP PASS; STREAMS IDENTICAL on all 12 runs (to 08:11); make signoff failed: own-checks after 18,946 s"
release-1.0,ace_top,flat-kit,-0.052,-0.176,0.013,,,,,"07:38 to 07:46, by hand on the release build: make flat-timing-kit on the kit's revision 0.1.4: setup fails at 5 endpoints (u_sum.u_macro/A_DIN[63] -0.052 ns and one clock gate enable in each engine -0.031 ns); worst move -0.318 ns; a library-revision risk, not a sign-off item"
clock-2,ace_top,eco-replay,0.207,0,0.144,,0,,,"ECO round 4 of the new clock window replayed by hand on release 1.0's final ECO database: 4 buffers and 4 diodes at the engine clock pins, 8 nets routed again in 6 min; flat timing on the flow's extraction at scale 1.12 (func slow): clk skew 0.656 ns (release 1.0: 0.712), earliest sink 4.243 ns in the top; the strict antenna deck still read 275.6 at u_engine_1's load_data[104] input buffer"
antenna-2,ace_top,antenna-check,,,,,,,,"check_antennas on release 1.0's final top database with the engine's input gate areas added to its master: 1 net and 1 pin violation, u_engine_1/load_data[104] at 236.36 on Metal3"
release-1.1,ace_engine,signoff,0.189,0,0.068,0,0,814711,51129,"10:38 to 13:14; make signoff SIGNOFF_FLAGS=--record on a clean clone of d0c0af4 (engine built 09:53 to 10:38, netlist identical to release 1.0): SIGNOFF PASS, 29 checks; DRC with the extra rules 0 markers"
release-1.1,ace_engine,release,0.189,0,0.068,0,0,814711,51129,"13:14 to 13:42, started by a script on the same build: signoff run --release: SIGNOFF PASS, 30 checks"
release-1.1,ace_top,grt,,,,0,,,,"10:55; no overflow; 278 antenna violations found and repaired to 0 (release 1.0: 275); 134 hold buffers"
release-1.1,ace_top,route,,,,,0,,,"10:55 to 12:00; antenna repair 76, 4, 1, 1, then 0 (release 1.0 first pass 61)"
release-1.1,ace_top,eco,0.23,,0.05,,,,,"12:02 to 13:41; entered at -0.14 ns; six rounds changed 188, 66, 8, 3, 0 and 0 cells; first detailed routes began with 3094, 893, 32 and 17 violations; round 1 needed all 5 antenna rounds (9, 3, 4, 2, 1, then 0); round 2 entered at -1.84 ns; last round expected clk skew 0.613 ns"
release-1.1,ace_top,signoff,0.226,0,0.050,0,0,564596,25747,"13:43 to 14:05 inside make signoff with --record: SIGNOFF PASS, 30 checks; IR 0.071%; power 164.43 mW; port register skew 0.356 ns (clk) and 0.232 ns (rd_clk) in functional mode"
release-1.1,ace_top,release,0.226,0,0.050,0,0,564596,25747,"13:43 to 14:15, started by a script on the same build: signoff run --release: SIGNOFF PASS, 31 checks"
release-1.1,ace_top,own-checks,0.226,,0.050,,,,,"14:05 to 14:22 inside make signoff: OWN CHECKS PASS (clk skew 0.613 ns, insertion 4.865 ns; rd_clk 0.361 ns); ANTENNA STRICT PASS (none over 220, worst 206.5); REMAP PASS; STREAMS IDENTICAL on all 12 runs; make signoff: every level and check passed after 16,163 s"
release-1.1,ace_top,flat-kit,-0.032,-0.125,0.016,,,,,"14:23 to 14:32, by hand on the release build: make flat-timing-kit on the kit's revision 0.1.4: setup fails at 4 endpoints (u_coord_b.u_point_gate GATE in each engine, -0.030 to -0.032 ns); worst move -0.318 ns; a library-revision risk, not a sign-off item"
mutants-2,ace_top,mutants,,,,,,,,"signoff run signoff/ace_top.toml --only lock,design,bench,mutants -j 4 on the files of ef58a2a (burst run as an extra bench): mutants PASS, 27 of 30 and 18 of 20 (26 of 30 before); mutant 14 caught by test=burst; burst 9 words on the design and 7 on mutant 14 at 24 seeds"
development-1.2,ace_engine,signoff,0.189,,0.068,,0,,,"01:01 to 01:35, make signoff on a clone of c46bdc0: SIGNOFF PASS 30 checks with 70,950 sg13g2_decap_8 and 10,258 sg13g2_decap_4 (2.70 nF); LVS pass; IR 0.0825% VDD; slowest DRC deck extra0 1,680 s, extra4 750 s"
development-1.2,ace_top,eco,0.23,,0.05,,,,,"02:03 to 03:14: release 1.1's ECO rounds repeated (188, 66, 8, 3 cells; round 1 antenna rounds on 9, 3, 4, 2, 1 nets; round 2 entry -1.84 ns through a hold buffer on frame_valid); ended after round 4 since round 5 changed nothing"
development-1.2,ace_top,signoff,0.226,,0.050,,0,,,"03:15 to 03:35: SIGNOFF PASS 31 checks with 32,895 sg13g2_decap_8 and 2,044 sg13g2_decap_4 (1.20 nF); LVS pass; IR 0.081% VDD; 164.70 mW; slowest DRC deck back 263 s"
eco-replay-1,ace_top,eco,,,,,,,,"ECO round 1 on the development build's database with the antenna keep-out (488d169), 4 threads: 188 cells, 9 antenna nets, one antenna round, 27 min"
eco-replay-2,ace_top,eco,-0.13,,-0.01,,,,,"ECO rounds 1 and 2 on the development build's database with placement estimates for changed nets: round 1 194 cells, one antenna round on 4 nets; round 2 entry -0.13 / -0.01 ns (build: -1.84 / -0.02), 71 cells"
eco-replay-3,ace_top,eco,-0.07,,-0.01,,,,,"ECO rounds 1 and 2 with both fixes (60e25c7): round 1 194 cells, one antenna round on 4 nets, 17 min at 4 threads; round 2 entry -0.07 / -0.01 ns, 72 cells, one antenna round on 1 net"
eco-replay-4,ace_top,eco,0.15,,-0.01,,,,,"ECO from round 1 on the development build's database with the layer values (716d3fa), 4 threads: round 4 entered at +0.15 / -0.01 ns, found no hold miss with the diodes off and ended the ECO with round 3"
eco-replay-5,ace_top,eco,0.24,,0.05,,,,,"rounds 4 to 6 of eco-replay-4 with the extraction read again once the diodes are off (8bd984d): round 4 repaired 3 hold endpoints, round 6 entered at +0.24 / +0.05 ns and changed nothing"
release-1.2,ace_engine,signoff,0.519,,0.062,,0,815132,51152,"make signoff on a clean clone of 8bd984d, engine sign-off 07:20 to 08:02: SIGNOFF PASS 29 checks; --release 08:03 to 08:24 SIGNOFF PASS 30 checks; IR 0.082%; 37.35 mW; slowest DRC deck extra0 2,015 s"
release-1.2,ace_top,signoff,0.235,,0.028,,0,564618,25739,"top sign-off 09:54 to 10:14: SIGNOFF PASS 30 checks; --release 10:14 to 10:32 SIGNOFF PASS 31 checks; IR 0.067%; 164.61 mW; ECO five rounds, round 6 changed nothing; make signoff 06:35:11 to 10:33:09 passed"
release-1.3-first,ace_top,eco,-1.21,,0.05,,,,,"make signoff on a clone of 31e3e1d 21:34 to 23:53; placement -2.390 ns (TNS -29.4): the accumulator's carry chain legalized into the south clock channel up to 340 um west of the spine; repair after the tree -1.59 ns; ECO entries -1.40 to -1.21 ns over six rounds; stopped before the top's sign-off"
pull-1,ace_top,cts,-0.04,-0.16,,,,,,"scratch build on the first build's placement (identical at -2.390 ns) with the pull after the tree: two passes moved 46 and 8 cells, worst -1.380 then -1.208 ns, repair ended at -0.04 ns against -1.59"
release-1.3-second,ace_top,eco,0.02,,0.04,,,,,"make signoff on fa39706 23:55 to 01:42 with the pull: global route -0.626 then -0.199 ns after repair; ECO entries -0.27 / 0.00, -0.24 / -0.09, +0.03 / +0.02, +0.02 / +0.04 ns; round 5 stopped with ODB-0359 on a locked cell that setup sizing moved"
release-1.3,ace_engine,signoff,0.519,,0.062,,0,,51152,"make signoff on a clone of fef1ddb 01:43:16 to 03:40:07: SIGNOFF PASS 29 checks; --release SIGNOFF PASS 30 checks; IR 0.082%; slowest DRC deck extra0 1,398 s"
release-1.3,ace_top,signoff,0.022,,0.051,,0,571070,25952,"SIGNOFF PASS 30 checks; --release SIGNOFF PASS 31 checks; IR 0.104%; 166.78 mW; ECO six rounds, the sixth changed nothing; own checks FAIL: flat clk insertion 5.338 ns and skew 0.902 ns against 5.1 and 0.7; make signoff failed: own-checks"
release-1.4-first,ace_top,eco,0.18,,0.05,,,,,"make signoff on f8658be in the release 1.3 clone 05:28 to 06:26 with the grouped clock pin relief: ECO entries -0.27 / 0.00, -0.09 / -0.09, +0.13 / -0.01, +0.18 / +0.05 ns; a branch from clknet_3_3_0_clk_regs 1,500 um to u_store.read_select[11] put it at 5.19 ns with 13 top sinks after 5.0 ns; stopped in round 4"
release-1.4-second,ace_top,eco,0.23,,0.05,,,,,"make signoff on e0c4493 in the same clone 06:30 to 08:04 with the nearby-net relief: ECO entries -0.27 / 0.00, +0.15 / +0.01, +0.23 / +0.02, +0.23 / +0.05 ns, round 5 changed nothing; make signoff ended with only the listed sweep open; its --record figures did not land"
release-1.4,ace_engine,signoff,0.519,,0.062,,0,815132,51152,"make signoff on a clone of 6e3ffaa 15:20:27 to 16:35:03 with every stage kept from release-1.4-second: SIGNOFF PASS 29 checks; --release SIGNOFF PASS 30 checks; IR 0.082%; 37.35 mW; slowest DRC deck extra0 1,704 s"
release-1.4,ace_top,signoff,0.230,,0.051,,0,560804,25406,"SIGNOFF PASS 30 checks; --release SIGNOFF PASS 31 checks; IR 0.104%; 164.17 mW; own checks open only on the listed sweep; flat clk insertion 4.894 ns and skew 0.544 ns (slow corner); port checks pass; make signoff: no level or check failed, open: sweep"
