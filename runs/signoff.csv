name,figure,value
ssbtx,bench_latency_cycles,11
ssbtx,bench_symbols_per_cycle,16
ssbtx,bench_traffic_end_ns,5484.5
ssbtx,bench_traffic_start_ns,3485.5
ssbtx,cell_area_um2,1331.65
ssbtx,core_area_um2,64305.4
ssbtx,die_area_um2,65673.8
ssbtx,excepted_endpoints,4
ssbtx,exceptions,8
ssbtx,hold_slack_ns,0.008735
ssbtx,max_delays_ns,1
ssbtx,period_ns,1
ssbtx,power_mw,154.612
ssbtx,setup_slack_ns,0.073001
ssbtx,synth_cells,4083
ssbtx,timed_endpoints,7026
ssbtx,wire_length_um,118235
ssbtx_1100,bench_latency_cycles,11
ssbtx_1100,bench_symbols_per_cycle,16
ssbtx_1100,bench_traffic_end_ns,5001.81
ssbtx_1100,bench_traffic_start_ns,3182.72
ssbtx_1100,cell_area_um2,1320.31
ssbtx_1100,core_area_um2,64305.4
ssbtx_1100,die_area_um2,65673.8
ssbtx_1100,excepted_endpoints,4
ssbtx_1100,exceptions,8
ssbtx_1100,hold_slack_ns,0.010121
ssbtx_1100,max_delays_ns,1
ssbtx_1100,period_ns,0.909
ssbtx_1100,power_mw,169.515
ssbtx_1100,setup_slack_ns,0.062957
ssbtx_1100,synth_cells,4148
ssbtx_1100,timed_endpoints,7062
ssbtx_1100,wire_length_um,118521
ssbtx_1100_gap,bench_latency_cycles,11
ssbtx_1100_gap,bench_symbols_per_cycle,16
ssbtx_1100_gap,bench_traffic_end_ns,5001.81
ssbtx_1100_gap,bench_traffic_start_ns,3182.72
ssbtx_1100_gap,cell_area_um2,1320.31
ssbtx_1100_gap,core_area_um2,64305.4
ssbtx_1100_gap,die_area_um2,65673.8
ssbtx_1100_gap,excepted_endpoints,4
ssbtx_1100_gap,exceptions,8
ssbtx_1100_gap,hold_slack_ns,0.010121
ssbtx_1100_gap,max_delays_ns,1
ssbtx_1100_gap,period_ns,0.909
ssbtx_1100_gap,power_mw,169.516
ssbtx_1100_gap,setup_slack_ns,0.062958
ssbtx_1100_gap,synth_cells,4229
ssbtx_1100_gap,timed_endpoints,7064
ssbtx_1100_gap,wire_length_um,118848
ssbtx_format,bench_latency_cycles,11
ssbtx_format,bench_symbols_per_cycle,16
ssbtx_format,bench_traffic_end_ns,5496.5
ssbtx_format,bench_traffic_start_ns,3497.5
ssbtx_format,cell_area_um2,1348.69
ssbtx_format,core_area_um2,64305.4
ssbtx_format,die_area_um2,65673.8
ssbtx_format,excepted_endpoints,4
ssbtx_format,exceptions,8
ssbtx_format,hold_slack_ns,0.008733
ssbtx_format,max_delays_ns,1
ssbtx_format,period_ns,1
ssbtx_format,power_mw,154.639
ssbtx_format,setup_slack_ns,0.042803
ssbtx_format,synth_cells,4166
ssbtx_format,timed_endpoints,7046
ssbtx_format,wire_length_um,120118
ssbtx_part,bench_latency_cycles,11
ssbtx_part,bench_symbols_per_cycle,16
ssbtx_part,bench_traffic_end_ns,5484.5
ssbtx_part,bench_traffic_start_ns,3485.5
ssbtx_part,cell_area_um2,5404.84
ssbtx_part,core_area_um2,11953.6
ssbtx_part,die_area_um2,12436.2
ssbtx_part,excepted_endpoints,0
ssbtx_part,exceptions,2
ssbtx_part,hold_slack_ns,0.0115
ssbtx_part,period_ns,1
ssbtx_part,power_mw,34.5765
ssbtx_part,setup_slack_ns,0.017103
ssbtx_part,synth_cells,29204
ssbtx_part,timed_endpoints,13476
ssbtx_part,wire_length_um,228097
ssbtx_part_1100,bench_latency_cycles,11
ssbtx_part_1100,bench_symbols_per_cycle,16
ssbtx_part_1100,bench_traffic_end_ns,5001.81
ssbtx_part_1100,bench_traffic_start_ns,3182.72
ssbtx_part_1100,cell_area_um2,5355.44
ssbtx_part_1100,core_area_um2,11953.6
ssbtx_part_1100,die_area_um2,12436.2
ssbtx_part_1100,excepted_endpoints,0
ssbtx_part_1100,exceptions,2
ssbtx_part_1100,hold_slack_ns,0.013269
ssbtx_part_1100,period_ns,0.909
ssbtx_part_1100,power_mw,37.9165
ssbtx_part_1100,setup_slack_ns,0.00388
ssbtx_part_1100,synth_cells,28270
ssbtx_part_1100,timed_endpoints,13560
ssbtx_part_1100,wire_length_um,219384
