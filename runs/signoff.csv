name,figure,value
lsu,bench_busy_end_ns,4942
lsu,bench_busy_start_ns,2219
lsu,bench_dual_load_per_kcycle,2000
lsu,bench_idle_end_ns,6213
lsu,bench_idle_start_ns,4991
lsu,bench_load_commit_per_kcycle,2000
lsu,bench_narrow_store_per_kcycle,500
lsu,cell_area_um2,11395.3
lsu,core_area_um2,52497.2
lsu,die_area_um2,55011.7
lsu,excepted_endpoints,0
lsu,exceptions,2
lsu,hold_slack_ns,0.00519
lsu,period_ns,1.111
lsu,power_mw,66.1074
lsu,setup_slack_ns,0.000441
lsu,synth_cells,71248
lsu,timed_endpoints,48610
lsu,wire_length_um,1.16448e+06
