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
route-1,ace_engine,route,,,,0,0,,,11:47; routed with no violation; first sign-off: hold -0.045 ns (fast) on 17 endpoints, SRAM A_DOUT 78 fF against 64, one clock buffer with fanout 16, scan_in[1] unbuffered
route-1,ace_engine,route,,,,0,0,877422,54471,12:21; 25% capacitance margin, 0.2 ns hold margin, clock nets split to 8 loads; 57.0% utilization; sign-off: hold -0.057 ns (fast, 12 endpoints), setup -0.045 ns (1 endpoint), typical clock-pin slew 158.8 ps on one flop
route-1,ace_engine,eco,,,,,0,,,12:50; timing ECO on the routed engine: 1 clock-pin buffer, 1 resize, 50 hold buffers, 105 nets rerouted with no violation
route-1,ace_top,cts,-3.11,-3084.79,,,,,,13:27; hold repair found no path, because the flow's rewritten constraints had lost the crossings' pins (scan_replace) and held no hold path anywhere
route-1,ace_top,cts,,,,,,,,13:33; constraints from synthesis: 5783 hold endpoints under the 0.2 ns margin, 5307 hold buffers, legalization failed (DPL-0036)
route-1,ace_top,grt,,,,0,,,,13:37; hold margin 0.05 ns: 919 hold buffers after the tree; no global-route overflow with the top's own layer adjustments; repair after global routing crashed (signal 11) and is left out
route-1,ace_top,route,,,,0,0,595239,29309,14:40; routed with no violation after five rounds of antenna repair; 892 engine-pin diodes; own-area utilization 56.6%
route-1,ace_top,signoff,-2.093,,-0.342,,not finished,,,14:44; first whole run before the ECO: 179 setup and 71 hold endpoints (slow); recovery -1.50 ns; 833 unlisted crossings; DRC running at landing
route-1,ace_top,eco,-1.045,,0.100,,,,,15:00; ECO on the nominal extraction: 44 clock-pin buffers, 36 repair buffers, 796 hold buffers; incremental global routing stopped after 30 minutes
route-1,ace_engine,signoff,0.111,0.000,0.078,0,0,878266,54522,12:52; whole run after the ECO: every check passes but its record (recorded afterwards); DRC with extra rules 0 markers
route-1,ace_engine,signoff,0.111,0.000,0.078,0,0,878266,54522,14:30; recorded whole run: 28 checks pass, record fails on three figures missing from runs/signoff.csv (recorded at 16:09)
