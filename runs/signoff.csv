name,figure,value
ace_engine,bench_frame_cycles,1024
ace_engine,bench_gather_rate,1.701
ace_engine,cell_area_um2,878266
ace_engine,core_area_um2,2.59108e+06
ace_engine,die_area_um2,2.61861e+06
ace_engine,excepted_endpoints,0
ace_engine,exceptions,3
ace_engine,hold_slack_ns,0.0777
ace_engine,period_ns,8.695
ace_engine,power_mw,39.3906
ace_engine,setup_slack_ns,0.11056
ace_engine,synth_cells,47941
ace_engine,timed_endpoints,28678
ace_engine,wire_length_um,2.4327e+06
