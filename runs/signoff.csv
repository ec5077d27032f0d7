name,figure,value
grebe_lzw,bench_eoi_latency_cycles,16
grebe_lzw,bench_lane_bytes_per_cycle,1
grebe_lzw,cell_area_um2,3505.25
grebe_lzw,core_area_um2,274940
grebe_lzw,die_area_um2,280000
grebe_lzw,excepted_endpoints,2288
grebe_lzw,exceptions,10
grebe_lzw,hold_slack_ns,0.007636
grebe_lzw,max_delays_ns,11.111
grebe_lzw,period_ns,1.111
grebe_lzw,power_mw,165.335
grebe_lzw,setup_slack_ns,0.132612
grebe_lzw,synth_cells,16611
grebe_lzw,timed_endpoints,36321
grebe_lzw,wire_length_um,374986
grebe_lzw8,bench_eoi_latency_cycles,16
grebe_lzw8,bench_lane_bytes_per_cycle,0.999
grebe_lzw8,cell_area_um2,4578.11
grebe_lzw8,core_area_um2,361361
grebe_lzw8,die_area_um2,367500
grebe_lzw8,excepted_endpoints,2960
grebe_lzw8,exceptions,10
grebe_lzw8,hold_slack_ns,0.015221
grebe_lzw8,max_delays_ns,11.111
grebe_lzw8,period_ns,1.111
grebe_lzw8,power_mw,220.482
grebe_lzw8,setup_slack_ns,0.114055
grebe_lzw8,synth_cells,20815
grebe_lzw8,timed_endpoints,46155
grebe_lzw8,wire_length_um,534491
lzw_lane,bench_eoi_latency_cycles,16
lzw_lane,bench_lane_bytes_per_cycle,1
lzw_lane,cell_area_um2,5503.29
lzw_lane,core_area_um2,25964.1
lzw_lane,die_area_um2,26680.7
lzw_lane,excepted_endpoints,0
lzw_lane,exceptions,1
lzw_lane,hold_slack_ns,0.014129
lzw_lane,period_ns,1.111
lzw_lane,power_mw,25.9735
lzw_lane,setup_slack_ns,0.095986
lzw_lane,synth_cells,31541
lzw_lane,timed_endpoints,35289
lzw_lane,wire_length_um,331167
