name,figure,value
pce,bench_latency_cycles,14
pce,bench_lookups_per_kcycle,1000
pce,bench_workload_end_ns,5758
pce,bench_workload_start_ns,2848
pce,cell_area_um2,4445.03
pce,core_area_um2,37294.5
pce,die_area_um2,39016.1
pce,excepted_endpoints,0
pce,exceptions,1
pce,hold_slack_ns,0.00904
pce,period_ns,0.909
pce,power_mw,84.7924
pce,setup_slack_ns,0.057251
pce,synth_cells,21018
pce,timed_endpoints,39104
pce,wire_length_um,346247
