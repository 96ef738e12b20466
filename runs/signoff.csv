name,figure,value
tas,bench_container_cycles,16
tas,bench_latency_cycles,12
tas,cell_area_um2,1.74214e+06
tas,core_area_um2,9.60449e+06
tas,die_area_um2,9.74297e+06
tas,excepted_endpoints,202
tas,exceptions,14
tas,hold_slack_ns,-2.49363
tas,max_delays_ns,53.33
tas,period_ns,13.33
tas,power_mw,216.579
tas,setup_slack_ns,-3.362
tas,synth_cells,95903
tas,timed_endpoints,94033
tas,wire_length_um,1.33259e+07
