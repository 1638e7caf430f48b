name,figure,value
sf_slice,bench_cycles,41615
sf_slice,bench_lookup_latency_cycles,10
sf_slice,bench_requests_per_cycle,2
sf_slice,bench_requests_per_cycle_random_slices,1.818
sf_slice,bench_workload_window_end_ns,3886.8
sf_slice,bench_workload_window_start_ns,1156.8
sf_slice,cell_area_um2,4431.53
sf_slice,core_area_um2,17469.7
sf_slice,die_area_um2,17762.4
sf_slice,excepted_endpoints,0
sf_slice,exceptions,6
sf_slice,hold_slack_ns,0.005138
sf_slice,period_ns,0.909
sf_slice,power_mw,33.5977
sf_slice,setup_slack_ns,0.023176
sf_slice,synth_cells,23284
sf_slice,timed_endpoints,30694
sf_slice,wire_length_um,190971
snoop_filter,bench_cycles,41615
snoop_filter,bench_lookup_latency_cycles,10
snoop_filter,bench_requests_per_cycle,2
snoop_filter,bench_requests_per_cycle_random_slices,1.818
snoop_filter,bench_workload_window_end_ns,3886.8
snoop_filter,bench_workload_window_start_ns,1156.8
snoop_filter,cell_area_um2,9786.74
snoop_filter,core_area_um2,89659.9
snoop_filter,die_area_um2,90095.1
snoop_filter,excepted_endpoints,0
snoop_filter,exceptions,9
snoop_filter,hold_slack_ns,0.006442
snoop_filter,period_ns,0.909
snoop_filter,power_mw,173.481
snoop_filter,setup_slack_ns,0.008098
snoop_filter,synth_cells,50874
snoop_filter,timed_endpoints,72215
snoop_filter,wire_length_um,552719
