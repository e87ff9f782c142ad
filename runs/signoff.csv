name,figure,value
lsu,bench_busy_end_ns,5977
lsu,bench_busy_start_ns,2236
lsu,bench_dual_load_per_kcycle,2000
lsu,bench_idle_end_ns,7248
lsu,bench_idle_start_ns,6026
lsu,bench_load_commit_per_kcycle,2000
lsu,bench_narrow_store_per_kcycle,500
lsu,cell_area_um2,11272.6
lsu,core_area_um2,52632.9
lsu,die_area_um2,55150.5
lsu,excepted_endpoints,0
lsu,exceptions,2
lsu,hold_slack_ns,0.005094
lsu,period_ns,1.111
lsu,power_mw,66.0147
lsu,setup_slack_ns,0.000346
lsu,synth_cells,71585
lsu,timed_endpoints,48612
lsu,wire_length_um,1.10787e+06
