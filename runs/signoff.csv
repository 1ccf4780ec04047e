name,figure,value
vsu_lane,bench_droop_cycles,2
vsu_lane,bench_seg8_lines_per_cycle,1
vsu_lane,bench_sticky_first_kept_offset,2
vsu_lane,bench_unit_latency_cycles,10
vsu_lane,bench_unit_lines_per_cycle,1
vsu_lane,cell_area_um2,2177.16
vsu_lane,core_area_um2,5382.94
vsu_lane,die_area_um2,5382.94
vsu_lane,excepted_endpoints,0
vsu_lane,exceptions,2
vsu_lane,hold_slack_ns,0.011241
vsu_lane,period_ns,1
vsu_lane,power_mw,11.1415
vsu_lane,setup_slack_ns,0.07644
vsu_lane,synth_cells,8758
vsu_lane,timed_endpoints,14490
vsu_lane,wire_length_um,113828
vsu_lane_1100mhz,bench_droop_cycles,2
vsu_lane_1100mhz,bench_seg8_lines_per_cycle,1
vsu_lane_1100mhz,bench_sticky_first_kept_offset,2
vsu_lane_1100mhz,bench_unit_latency_cycles,10
vsu_lane_1100mhz,bench_unit_lines_per_cycle,1
vsu_lane_1100mhz,cell_area_um2,2177.16
vsu_lane_1100mhz,core_area_um2,5382.94
vsu_lane_1100mhz,die_area_um2,5382.94
vsu_lane_1100mhz,excepted_endpoints,0
vsu_lane_1100mhz,exceptions,2
vsu_lane_1100mhz,hold_slack_ns,0.011241
vsu_lane_1100mhz,period_ns,0.909
vsu_lane_1100mhz,power_mw,12.2486
vsu_lane_1100mhz,setup_slack_ns,0.03044
vsu_lane_1100mhz,synth_cells,8758
vsu_lane_1100mhz,timed_endpoints,14490
vsu_lane_1100mhz,wire_length_um,113828
vsu_top,bench_droop_cycles,2
vsu_top,bench_seg8_lines_per_cycle,1
vsu_top,bench_sticky_first_kept_offset,2
vsu_top,bench_unit_latency_cycles,10
vsu_top,bench_unit_lines_per_cycle,1
vsu_top,cell_area_um2,4175.17
vsu_top,core_area_um2,32660.8
vsu_top,die_area_um2,32660.8
vsu_top,excepted_endpoints,100
vsu_top,exceptions,6
vsu_top,hold_slack_ns,0.010534
vsu_top,max_delays_ns,1
vsu_top,period_ns,1
vsu_top,power_mw,78.8559
vsu_top,setup_slack_ns,0.077857
vsu_top,synth_cells,16383
vsu_top,timed_endpoints,26126
vsu_top,wire_length_um,330329
vsu_top_1100mhz,bench_droop_cycles,2
vsu_top_1100mhz,bench_seg8_lines_per_cycle,1
vsu_top_1100mhz,bench_sticky_first_kept_offset,2
vsu_top_1100mhz,bench_unit_latency_cycles,10
vsu_top_1100mhz,bench_unit_lines_per_cycle,1
vsu_top_1100mhz,cell_area_um2,4175.17
vsu_top_1100mhz,core_area_um2,32660.8
vsu_top_1100mhz,die_area_um2,32660.8
vsu_top_1100mhz,excepted_endpoints,100
vsu_top_1100mhz,exceptions,6
vsu_top_1100mhz,hold_slack_ns,0.010534
vsu_top_1100mhz,max_delays_ns,0.909
vsu_top_1100mhz,period_ns,0.909
vsu_top_1100mhz,power_mw,86.5
vsu_top_1100mhz,setup_slack_ns,0.036857
vsu_top_1100mhz,synth_cells,16383
vsu_top_1100mhz,timed_endpoints,26126
vsu_top_1100mhz,wire_length_um,330329
vsu_top_eco,bench_droop_cycles,2
vsu_top_eco,bench_seg8_lines_per_cycle,1
vsu_top_eco,bench_sticky_first_kept_offset,2
vsu_top_eco,bench_unit_latency_cycles,10
vsu_top_eco,bench_unit_lines_per_cycle,1
vsu_top_eco,cell_area_um2,3920.23
vsu_top_eco,core_area_um2,32660.8
vsu_top_eco,die_area_um2,32660.8
vsu_top_eco,excepted_endpoints,100
vsu_top_eco,exceptions,6
vsu_top_eco,hold_slack_ns,0.010541
vsu_top_eco,max_delays_ns,1
vsu_top_eco,period_ns,1
vsu_top_eco,power_mw,76.606
vsu_top_eco,setup_slack_ns,0.073102
vsu_top_eco,synth_cells,16569
vsu_top_eco,timed_endpoints,26122
vsu_top_eco,wire_length_um,317447
