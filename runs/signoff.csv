name,figure,value
xde,bench_cycles,16704
xde,bench_line_interval_cycles,48
xde,bench_verdict_latency_cycles,13
xde,cell_area_um2,637099
xde,core_area_um2,3.10388e+06
xde,die_area_um2,3.20331e+06
xde,excepted_endpoints,417
xde,exceptions,17
xde,hold_slack_ns,0.061604
xde,max_delays_ns,10
xde,period_ns,7.5
xde,power_mw,23.3708
xde,setup_slack_ns,0.441176
xde,synth_cells,33573
xde,timed_endpoints,28094
xde,wire_length_um,3.11389e+06
xde_150,bench_cycles,16740
xde_150,bench_line_interval_cycles,48
xde_150,bench_verdict_latency_cycles,13
xde_150,cell_area_um2,660246
xde_150,core_area_um2,3.10388e+06
xde_150,die_area_um2,3.20331e+06
xde_150,excepted_endpoints,417
xde_150,exceptions,17
xde_150,hold_slack_ns,0.066995
xde_150,max_delays_ns,9.167
xde_150,period_ns,6.667
xde_150,power_mw,26.9911
xde_150,setup_slack_ns,0.146009
xde_150,synth_cells,33606
xde_150,timed_endpoints,28094
xde_150,wire_length_um,3.32634e+06
xde_150_eco,bench_cycles,16740
xde_150_eco,bench_line_interval_cycles,48
xde_150_eco,bench_verdict_latency_cycles,13
xde_150_eco,cell_area_um2,660518
xde_150_eco,core_area_um2,3.10388e+06
xde_150_eco,die_area_um2,3.20331e+06
xde_150_eco,excepted_endpoints,419
xde_150_eco,exceptions,17
xde_150_eco,hold_slack_ns,0.066995
xde_150_eco,max_delays_ns,9.167
xde_150_eco,period_ns,6.667
xde_150_eco,power_mw,27.0076
xde_150_eco,setup_slack_ns,0.144064
xde_150_eco,synth_cells,33657
xde_150_eco,timed_endpoints,28100
xde_150_eco,wire_length_um,3.3311e+06
xde_3w,bench_cycles,16704
xde_3w,bench_line_interval_cycles,48
xde_3w,bench_verdict_latency_cycles,13
xde_3w,cell_area_um2,722612
xde_3w,core_area_um2,3.92708e+06
xde_3w,die_area_um2,4.03883e+06
xde_3w,excepted_endpoints,417
xde_3w,exceptions,17
xde_3w,hold_slack_ns,0.087584
xde_3w,max_delays_ns,10
xde_3w,period_ns,7.5
xde_3w,power_mw,25.7306
xde_3w,setup_slack_ns,0.301412
xde_3w,synth_cells,34979
xde_3w,timed_endpoints,30664
xde_3w,wire_length_um,3.50534e+06
xde_3w_eco,bench_cycles,16704
xde_3w_eco,bench_line_interval_cycles,48
xde_3w_eco,bench_verdict_latency_cycles,13
xde_3w_eco,cell_area_um2,722612
xde_3w_eco,core_area_um2,3.92708e+06
xde_3w_eco,die_area_um2,4.03883e+06
xde_3w_eco,excepted_endpoints,419
xde_3w_eco,exceptions,17
xde_3w_eco,hold_slack_ns,0.087677
xde_3w_eco,max_delays_ns,10
xde_3w_eco,period_ns,7.5
xde_3w_eco,power_mw,25.7415
xde_3w_eco,setup_slack_ns,0.119548
xde_3w_eco,synth_cells,34929
xde_3w_eco,timed_endpoints,30666
xde_3w_eco,wire_length_um,3.51131e+06
xde_eco,bench_cycles,16704
xde_eco,bench_line_interval_cycles,48
xde_eco,bench_verdict_latency_cycles,13
xde_eco,cell_area_um2,637359
xde_eco,core_area_um2,3.10388e+06
xde_eco,die_area_um2,3.20331e+06
xde_eco,excepted_endpoints,419
xde_eco,exceptions,17
xde_eco,hold_slack_ns,0.061604
xde_eco,max_delays_ns,10
xde_eco,period_ns,7.5
xde_eco,power_mw,23.3826
xde_eco,setup_slack_ns,0.403739
xde_eco,synth_cells,33953
xde_eco,timed_endpoints,28100
xde_eco,wire_length_um,3.11673e+06
