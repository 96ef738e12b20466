name,figure,value
tas,bench_container_cycles,16
tas,bench_latency_cycles,12
tas,cell_area_um2,1.8836e+06
tas,core_area_um2,9.60449e+06
tas,core_aspect,1.50096
tas,die_area_um2,9.74297e+06
tas,excepted_endpoints,202
tas,exceptions,15
tas,hold_slack_ns,-0.078684
tas,max_delays_ns,53.33
tas,period_ns,13.33
tas,power_mw,277.627
tas,setup_slack_ns,-1.24761
tas,synth_cells,109828
tas,timed_endpoints,133879
tas,wire_length_um,1.85798e+07
