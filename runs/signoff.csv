name,figure,value
dec_lane,bench_cycles,4094
dec_lane,bench_latency_cycles,7
dec_lane,bench_narrow_ipc,4
dec_lane,bench_wide_ipc,8
dec_lane,cell_area_um2,709.142
dec_lane,core_area_um2,1065.2
dec_lane,die_area_um2,1138.22
dec_lane,excepted_endpoints,0
dec_lane,exceptions,1
dec_lane,hold_slack_ns,0.010377
dec_lane,period_ns,1.111
dec_lane,power_mw,1.67263
dec_lane,setup_slack_ns,0.142118
dec_lane,synth_cells,4021
dec_lane,timed_endpoints,5456
dec_lane,wire_length_um,25261.9
dec_lane_1ghz,bench_cycles,4094
dec_lane_1ghz,bench_latency_cycles,7
dec_lane_1ghz,bench_narrow_ipc,4
dec_lane_1ghz,bench_wide_ipc,8
dec_lane_1ghz,cell_area_um2,709.142
dec_lane_1ghz,core_area_um2,1065.2
dec_lane_1ghz,die_area_um2,1138.22
dec_lane_1ghz,excepted_endpoints,0
dec_lane_1ghz,exceptions,1
dec_lane_1ghz,hold_slack_ns,0.010377
dec_lane_1ghz,period_ns,1
dec_lane_1ghz,power_mw,1.81092
dec_lane_1ghz,setup_slack_ns,0.033601
dec_lane_1ghz,synth_cells,4021
dec_lane_1ghz,timed_endpoints,5456
dec_lane_1ghz,wire_length_um,25261.9
dec_top,bench_cycles,4094
dec_top,bench_latency_cycles,7
dec_top,bench_narrow_ipc,4
dec_top,bench_wide_ipc,8
dec_top,cell_area_um2,3276.36
dec_top,core_area_um2,15575.4
dec_top,die_area_um2,15900.9
dec_top,excepted_endpoints,4866
dec_top,exceptions,15
dec_top,hold_slack_ns,0.006339
dec_top,max_delays_ns,1.111
dec_top,period_ns,1.111
dec_top,power_mw,24.9137
dec_top,setup_slack_ns,0.146105
dec_top,synth_cells,15991
dec_top,timed_endpoints,34568
dec_top,wire_length_um,327914
dec_top_1ghz,bench_cycles,4094
dec_top_1ghz,bench_latency_cycles,7
dec_top_1ghz,bench_narrow_ipc,4
dec_top_1ghz,bench_wide_ipc,8
dec_top_1ghz,cell_area_um2,3276.36
dec_top_1ghz,core_area_um2,15575.4
dec_top_1ghz,die_area_um2,15900.9
dec_top_1ghz,excepted_endpoints,4866
dec_top_1ghz,exceptions,15
dec_top_1ghz,hold_slack_ns,0.006339
dec_top_1ghz,max_delays_ns,1
dec_top_1ghz,period_ns,1
dec_top_1ghz,power_mw,26.9775
dec_top_1ghz,setup_slack_ns,0.035105
dec_top_1ghz,synth_cells,15991
dec_top_1ghz,timed_endpoints,34568
dec_top_1ghz,wire_length_um,327914
