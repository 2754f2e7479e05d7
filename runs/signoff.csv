name,figure,value
dec_lane,bench_cycles,4094
dec_lane,bench_latency_cycles,7
dec_lane,bench_narrow_ipc,4
dec_lane,bench_wide_ipc,8
dec_lane,cell_area_um2,703.033
dec_lane,core_area_um2,1065.2
dec_lane,die_area_um2,1138.22
dec_lane,excepted_endpoints,0
dec_lane,exceptions,2
dec_lane,hold_slack_ns,0.011335
dec_lane,period_ns,1.111
dec_lane,power_mw,1.89087
dec_lane,setup_slack_ns,0.078995
dec_lane,synth_cells,4144
dec_lane,timed_endpoints,4668
dec_lane,wire_length_um,24452.3
dec_lane_eco2,bench_cycles,4094
dec_lane_eco2,bench_latency_cycles,7
dec_lane_eco2,bench_narrow_ipc,4
dec_lane_eco2,bench_wide_ipc,8
dec_lane_eco2,cell_area_um2,703.033
dec_lane_eco2,core_area_um2,1065.2
dec_lane_eco2,die_area_um2,1138.22
dec_lane_eco2,excepted_endpoints,0
dec_lane_eco2,exceptions,2
dec_lane_eco2,hold_slack_ns,0.011094
dec_lane_eco2,period_ns,1.111
dec_lane_eco2,power_mw,1.89227
dec_lane_eco2,setup_slack_ns,0.044463
dec_lane_eco2,synth_cells,4148
dec_lane_eco2,timed_endpoints,4668
dec_lane_eco2,wire_length_um,24592.7
dec_top,bench_cycles,4094
dec_top,bench_latency_cycles,7
dec_top,bench_narrow_ipc,4
dec_top,bench_wide_ipc,8
dec_top,cell_area_um2,3853.9
dec_top,core_area_um2,17056.6
dec_top,die_area_um2,17398.2
dec_top,excepted_endpoints,840
dec_top,exceptions,18
dec_top,hold_slack_ns,0.009869
dec_top,max_delays_ns,1.111
dec_top,period_ns,1.111
dec_top,power_mw,27.6645
dec_top,setup_slack_ns,0.08083
dec_top,synth_cells,18497
dec_top,timed_endpoints,36169
dec_top,wire_length_um,368914
dec_top_eco2,bench_cycles,4094
dec_top_eco2,bench_latency_cycles,7
dec_top_eco2,bench_narrow_ipc,4
dec_top_eco2,bench_wide_ipc,8
dec_top_eco2,cell_area_um2,3853.9
dec_top_eco2,core_area_um2,17056.6
dec_top_eco2,die_area_um2,17398.2
dec_top_eco2,excepted_endpoints,840
dec_top_eco2,exceptions,18
dec_top_eco2,hold_slack_ns,0.00988
dec_top_eco2,max_delays_ns,1.111
dec_top_eco2,period_ns,1.111
dec_top_eco2,power_mw,27.6934
dec_top_eco2,setup_slack_ns,0.080182
dec_top_eco2,synth_cells,18112
dec_top_eco2,timed_endpoints,36169
dec_top_eco2,wire_length_um,370094
