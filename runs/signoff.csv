name,figure,value
feshie_scl,bench_latency_cycles,13
feshie_scl,bench_row_overhead_cycles,8
feshie_scl,cell_area_um2,6084.67
feshie_scl,core_area_um2,168579
feshie_scl,die_area_um2,169540
feshie_scl,excepted_endpoints,997
feshie_scl,exceptions,13
feshie_scl,hold_slack_ns,0.006738
feshie_scl,max_delays_ns,54.5733
feshie_scl,period_ns,0.909
feshie_scl,power_mw,295.492
feshie_scl,setup_slack_ns,0.002092
feshie_scl,synth_cells,31192
feshie_scl,timed_endpoints,23928
feshie_scl,wire_length_um,807019
scl_lane,bench_latency_cycles,13
scl_lane,bench_row_overhead_cycles,8
scl_lane,cell_area_um2,3079.28
scl_lane,core_area_um2,11052.1
scl_lane,die_area_um2,11284.3
scl_lane,excepted_endpoints,0
scl_lane,exceptions,2
scl_lane,hold_slack_ns,0.011338
scl_lane,period_ns,0.909
scl_lane,power_mw,34.5775
scl_lane,setup_slack_ns,0.011045
scl_lane,synth_cells,21967
scl_lane,timed_endpoints,8560
scl_lane,wire_length_um,132091
