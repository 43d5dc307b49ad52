name,figure,value
wdb_slice,bench_drain_cycles_per_line,4.003
wdb_slice,bench_drain_cycles_per_line_all,4.107
wdb_slice,bench_idle_end_ns,6446.8
wdb_slice,bench_idle_start_ns,3110.8
wdb_slice,bench_lookup_hammer_cycles_per_line,4
wdb_slice,bench_nofind_cycles_per_line,4
wdb_slice,bench_workload_end_ns,6864
wdb_slice,bench_workload_start_ns,1884
wdb_slice,cell_area_um2,7687
wdb_slice,core_area_um2,14197.3
wdb_slice,die_area_um2,14456.5
wdb_slice,excepted_endpoints,0
wdb_slice,exceptions,1
wdb_slice,hold_slack_ns,0.005474
wdb_slice,period_ns,0.833
wdb_slice,power_mw,73.4364
wdb_slice,setup_slack_ns,0.011763
wdb_slice,synth_cells,41218
wdb_slice,timed_endpoints,53899
wdb_slice,wire_length_um,458938
wdb_top,bench_drain_cycles_per_line,4.003
wdb_top,bench_drain_cycles_per_line_all,4.107
wdb_top,bench_idle_end_ns,6446.8
wdb_top,bench_idle_start_ns,3110.8
wdb_top,bench_lookup_hammer_cycles_per_line,4
wdb_top,bench_nofind_cycles_per_line,4
wdb_top,bench_workload_end_ns,6864
wdb_top,bench_workload_start_ns,1884
wdb_top,cell_area_um2,7336.93
wdb_top,core_area_um2,111628
wdb_top,die_area_um2,113164
wdb_top,excepted_endpoints,234
wdb_top,exceptions,9
wdb_top,hold_slack_ns,0.002146
wdb_top,max_delays_ns,0.833
wdb_top,period_ns,0.833
wdb_top,power_mw,344.796
wdb_top,setup_slack_ns,0.025177
wdb_top,synth_cells,31555
wdb_top,timed_endpoints,43014
wdb_top,wire_length_um,1.12972e+06
