name,figure,value
lzw_lane,bench_eoi_latency_cycles,18
lzw_lane,bench_lane_bytes_per_cycle,0.999
lzw_lane,cell_area_um2,5544.67
lzw_lane,core_area_um2,25964.1
lzw_lane,die_area_um2,26680.7
lzw_lane,excepted_endpoints,0
lzw_lane,exceptions,1
lzw_lane,hold_slack_ns,0.013292
lzw_lane,period_ns,1.111
lzw_lane,power_mw,25.8897
lzw_lane,setup_slack_ns,0.07252
lzw_lane,synth_cells,31541
lzw_lane,timed_endpoints,35289
lzw_lane,wire_length_um,326364
