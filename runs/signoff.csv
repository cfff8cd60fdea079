name,figure,value
xde,bench_cycles,16704
xde,bench_line_interval_cycles,48
xde,bench_verdict_latency_cycles,13
xde,cell_area_um2,632627
xde,core_area_um2,3.10388e+06
xde,die_area_um2,3.20331e+06
xde,excepted_endpoints,412
xde,exceptions,16
xde,hold_slack_ns,0.101971
xde,max_delays_ns,7.5
xde,period_ns,7.5
xde,power_mw,32.172
xde,setup_slack_ns,0.236927
xde,synth_cells,33244
xde,timed_endpoints,27962
xde,wire_length_um,3.17044e+06
