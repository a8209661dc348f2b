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
