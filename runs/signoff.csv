name,figure,value
ssbtx,bench_latency_cycles,11
ssbtx,bench_symbols_per_cycle,16
ssbtx,cell_area_um2,1412.7
ssbtx,core_area_um2,68629.5
ssbtx,die_area_um2,70042.6
ssbtx,excepted_endpoints,2
ssbtx,exceptions,5
ssbtx,hold_slack_ns,0.009255
ssbtx,max_delays_ns,1
ssbtx,period_ns,1
ssbtx,power_mw,113.652
ssbtx,setup_slack_ns,0.033193
ssbtx,synth_cells,4114
ssbtx,timed_endpoints,7015
ssbtx,wire_length_um,122581
ssbtx_part,bench_latency_cycles,11
ssbtx_part,bench_symbols_per_cycle,16
ssbtx_part,cell_area_um2,5329.03
ssbtx_part,core_area_um2,12888.1
ssbtx_part,die_area_um2,13389
ssbtx_part,excepted_endpoints,0
ssbtx_part,exceptions,2
ssbtx_part,hold_slack_ns,0.01334
ssbtx_part,period_ns,1
ssbtx_part,power_mw,24.7075
ssbtx_part,setup_slack_ns,0.009805
ssbtx_part,synth_cells,29204
ssbtx_part,timed_endpoints,13476
ssbtx_part,wire_length_um,220873
