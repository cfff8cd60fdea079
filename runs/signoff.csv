name,figure,value
xde,bench_cycles,16704
xde,bench_line_interval_cycles,48
xde,bench_verdict_latency_cycles,13
xde,cell_area_um2,638320
xde,core_area_um2,3.10388e+06
xde,die_area_um2,3.20331e+06
xde,excepted_endpoints,412
xde,exceptions,16
xde,hold_slack_ns,0.086745
xde,max_delays_ns,7.5
xde,period_ns,7.5
xde,power_mw,23.7467
xde,setup_slack_ns,0.29052
xde,synth_cells,33484
xde,timed_endpoints,27984
xde,wire_length_um,3.18589e+06
xde_150,bench_cycles,16740
xde_150,bench_line_interval_cycles,48
xde_150,bench_verdict_latency_cycles,13
xde_150,cell_area_um2,641087
xde_150,core_area_um2,3.10388e+06
xde_150,die_area_um2,3.20331e+06
xde_150,excepted_endpoints,412
xde_150,exceptions,16
xde_150,hold_slack_ns,0.059581
xde_150,max_delays_ns,6.667
xde_150,period_ns,6.667
xde_150,power_mw,26.8551
xde_150,setup_slack_ns,0.244059
xde_150,synth_cells,33472
xde_150,timed_endpoints,27984
xde_150,wire_length_um,3.35877e+06
xde_150_eco,bench_cycles,16740
xde_150_eco,bench_line_interval_cycles,48
xde_150_eco,bench_verdict_latency_cycles,13
xde_150_eco,cell_area_um2,641354
xde_150_eco,core_area_um2,3.10388e+06
xde_150_eco,die_area_um2,3.20331e+06
xde_150_eco,excepted_endpoints,414
xde_150_eco,exceptions,16
xde_150_eco,hold_slack_ns,0.037527
xde_150_eco,max_delays_ns,6.667
xde_150_eco,period_ns,6.667
xde_150_eco,power_mw,26.8718
xde_150_eco,setup_slack_ns,0.24406
xde_150_eco,synth_cells,33414
xde_150_eco,timed_endpoints,27990
xde_150_eco,wire_length_um,3.36147e+06
xde_3w,bench_cycles,16704
xde_3w,bench_line_interval_cycles,48
xde_3w,bench_verdict_latency_cycles,13
xde_3w,cell_area_um2,720792
xde_3w,core_area_um2,3.92708e+06
xde_3w,die_area_um2,4.03883e+06
xde_3w,excepted_endpoints,412
xde_3w,exceptions,16
xde_3w,hold_slack_ns,0.117285
xde_3w,max_delays_ns,7.5
xde_3w,period_ns,7.5
xde_3w,power_mw,39.3309
xde_3w,setup_slack_ns,0.297561
xde_3w,synth_cells,34554
xde_3w,timed_endpoints,30516
xde_3w,wire_length_um,3.51019e+06
xde_3w_eco,bench_cycles,16704
xde_3w_eco,bench_line_interval_cycles,48
xde_3w_eco,bench_verdict_latency_cycles,13
xde_3w_eco,cell_area_um2,720792
xde_3w_eco,core_area_um2,3.92708e+06
xde_3w_eco,die_area_um2,4.03883e+06
xde_3w_eco,excepted_endpoints,414
xde_3w_eco,exceptions,16
xde_3w_eco,hold_slack_ns,0.123311
xde_3w_eco,max_delays_ns,7.5
xde_3w_eco,period_ns,7.5
xde_3w_eco,power_mw,39.3588
xde_3w_eco,setup_slack_ns,0.263491
xde_3w_eco,synth_cells,34667
xde_3w_eco,timed_endpoints,30518
xde_3w_eco,wire_length_um,3.51647e+06
xde_eco,bench_cycles,16704
xde_eco,bench_line_interval_cycles,48
xde_eco,bench_verdict_latency_cycles,13
xde_eco,cell_area_um2,638614
xde_eco,core_area_um2,3.10388e+06
xde_eco,die_area_um2,3.20331e+06
xde_eco,excepted_endpoints,414
xde_eco,exceptions,16
xde_eco,hold_slack_ns,0.076378
xde_eco,max_delays_ns,7.5
xde_eco,period_ns,7.5
xde_eco,power_mw,23.7722
xde_eco,setup_slack_ns,0.229242
xde_eco,synth_cells,33489
xde_eco,timed_endpoints,27990
xde_eco,wire_length_um,3.18996e+06
