name,figure,value
wdb_slice,bench_drain_cycles_per_line,4.028
wdb_slice,bench_drain_cycles_per_line_all,4.155
wdb_slice,bench_idle_end_ns,7371.7
wdb_slice,bench_idle_start_ns,4035.7
wdb_slice,bench_lookup_hammer_cycles_per_line,4
wdb_slice,bench_nofind_cycles_per_line,4
wdb_slice,bench_workload_end_ns,6864
wdb_slice,bench_workload_start_ns,1884
wdb_slice,cell_area_um2,7585.35
wdb_slice,core_area_um2,14197.3
wdb_slice,die_area_um2,14456.5
wdb_slice,excepted_endpoints,0
wdb_slice,exceptions,2
wdb_slice,hold_slack_ns,0.006174
wdb_slice,period_ns,0.833
wdb_slice,power_mw,72.5326
wdb_slice,setup_slack_ns,0.007405
wdb_slice,synth_cells,41218
wdb_slice,timed_endpoints,43152
wdb_slice,wire_length_um,450600
