name,figure,value
ace_engine,bench_frame_cycles,1024
ace_engine,bench_gather_rate,1.701
ace_engine,cell_area_um2,815132
ace_engine,core_area_um2,2.59108e+06
ace_engine,die_area_um2,2.61861e+06
ace_engine,excepted_endpoints,0
ace_engine,exceptions,3
ace_engine,hold_slack_ns,0.061669
ace_engine,period_ns,8.695
ace_engine,power_mw,37.3498
ace_engine,setup_slack_ns,0.518788
ace_engine,synth_cells,47941
ace_engine,timed_endpoints,28678
ace_engine,wire_length_um,2.39078e+06
ace_top,bench_frame_cycles,1024
ace_top,bench_gather_rate,1.701
ace_top,cell_area_um2,560804
ace_top,core_area_um2,1.18552e+07
ace_top,die_area_um2,1.19141e+07
ace_top,excepted_endpoints,2218
ace_top,exceptions,22
ace_top,hold_slack_ns,0.05063
ace_top,max_delays_ns,64.695
ace_top,period_ns,8.695
ace_top,power_mw,164.169
ace_top,setup_slack_ns,0.230274
ace_top,synth_cells,16438
ace_top,timed_endpoints,31228
ace_top,wire_length_um,2.79774e+06
