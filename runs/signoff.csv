name,figure,value
scl_lane,bench_latency_cycles,13
scl_lane,bench_row_overhead_cycles,8
scl_lane,cell_area_um2,3019.47
scl_lane,core_area_um2,10448.4
scl_lane,die_area_um2,10680.6
scl_lane,excepted_endpoints,0
scl_lane,exceptions,2
scl_lane,hold_slack_ns,0.002241
scl_lane,period_ns,0.909
scl_lane,power_mw,34.8598
scl_lane,setup_slack_ns,-0.030166
scl_lane,synth_cells,21079
scl_lane,timed_endpoints,8088
scl_lane,wire_length_um,133231
