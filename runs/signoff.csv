name,figure,value
cqi_engine,bench_busy_end_ns,47425.9
cqi_engine,bench_busy_start_ns,483.171
cqi_engine,bench_idle_end_ns,59349
cqi_engine,bench_idle_start_ns,47613.3
cqi_engine,bench_pass_cycles,52804
cqi_engine,cell_area_um2,14278.9
cqi_engine,core_area_um2,35629.2
cqi_engine,die_area_um2,37323.8
cqi_engine,excepted_endpoints,2040
cqi_engine,exceptions,12
cqi_engine,hold_slack_ns,0.005141
cqi_engine,max_delays_ns,14.889
cqi_engine,period_ns,0.889
cqi_engine,power_mw,67.5415
cqi_engine,setup_slack_ns,0.00917
cqi_engine,synth_cells,84334
cqi_engine,timed_endpoints,52952
cqi_engine,wire_length_um,524926
cqi_engine_eco1,bench_busy_end_ns,47425.9
cqi_engine_eco1,bench_busy_start_ns,483.171
cqi_engine_eco1,bench_idle_end_ns,59349
cqi_engine_eco1,bench_idle_start_ns,47613.3
cqi_engine_eco1,bench_pass_cycles,52804
cqi_engine_eco1,cell_area_um2,14253.8
cqi_engine_eco1,core_area_um2,35629.2
cqi_engine_eco1,die_area_um2,37323.8
cqi_engine_eco1,excepted_endpoints,2040
cqi_engine_eco1,exceptions,12
cqi_engine_eco1,hold_slack_ns,0.002749
cqi_engine_eco1,max_delays_ns,14.889
cqi_engine_eco1,period_ns,0.889
cqi_engine_eco1,power_mw,67.2236
cqi_engine_eco1,setup_slack_ns,0.023819
cqi_engine_eco1,synth_cells,83954
cqi_engine_eco1,timed_endpoints,52914
cqi_engine_eco1,wire_length_um,525331
