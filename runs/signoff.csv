name,figure,value
xde,bench_cycles,16704
xde,bench_line_interval_cycles,48
xde,bench_verdict_latency_cycles,13
xde,cell_area_um2,635209
xde,core_area_um2,3.10388e+06
xde,die_area_um2,3.20331e+06
xde,excepted_endpoints,412
xde,exceptions,16
xde,hold_slack_ns,0.0906
xde,max_delays_ns,7.5
xde,period_ns,7.5
xde,power_mw,33.6143
xde,setup_slack_ns,0.13615
xde,synth_cells,33245
xde,timed_endpoints,27962
xde,wire_length_um,3.03631e+06
xde_eco,bench_cycles,16704
xde_eco,bench_line_interval_cycles,48
xde_eco,bench_verdict_latency_cycles,13
xde_eco,cell_area_um2,635465
xde_eco,core_area_um2,3.10388e+06
xde_eco,die_area_um2,3.20331e+06
xde_eco,excepted_endpoints,414
xde_eco,exceptions,16
xde_eco,hold_slack_ns,0.090598
xde_eco,max_delays_ns,7.5
xde_eco,period_ns,7.5
xde_eco,power_mw,33.6274
xde_eco,setup_slack_ns,0.136152
xde_eco,synth_cells,33284
xde_eco,timed_endpoints,27968
xde_eco,wire_length_um,3.04004e+06
