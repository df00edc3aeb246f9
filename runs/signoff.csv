name,figure,value
pce,bench_latency_cycles,14
pce,bench_lookups_per_kcycle,1000
pce,bench_workload_end_ns,5765
pce,bench_workload_start_ns,2855
pce,cell_area_um2,4639.66
pce,core_area_um2,37294.5
pce,die_area_um2,39016.1
pce,excepted_endpoints,0
pce,exceptions,1
pce,hold_slack_ns,0.01017
pce,period_ns,0.909
pce,power_mw,85.5992
pce,setup_slack_ns,0.047601
pce,synth_cells,21470
pce,timed_endpoints,39175
pce,wire_length_um,374719
pce_c16,bench_latency_cycles,14
pce_c16,bench_lookups_per_kcycle,1000
pce_c16,bench_workload_end_ns,5300
pce_c16,bench_workload_start_ns,2390
pce_c16,cell_area_um2,4174.53
pce_c16,core_area_um2,29685.9
pce_c16,die_area_um2,31223.9
pce_c16,excepted_endpoints,0
pce_c16,exceptions,1
pce_c16,hold_slack_ns,0.009298
pce_c16,period_ns,0.909
pce_c16,power_mw,70.4373
pce_c16,setup_slack_ns,0.04661
pce_c16,synth_cells,19471
pce_c16,timed_endpoints,35115
pce_c16,wire_length_um,300337
pce_c28,bench_latency_cycles,14
pce_c28,bench_lookups_per_kcycle,1000
pce_c28,bench_workload_end_ns,5998
pce_c28,bench_workload_start_ns,3088
pce_c28,cell_area_um2,5043.4
pce_c28,core_area_um2,40422.8
pce_c28,die_area_um2,42214.3
pce_c28,excepted_endpoints,0
pce_c28,exceptions,1
pce_c28,hold_slack_ns,0.010374
pce_c28,period_ns,0.909
pce_c28,power_mw,86.3279
pce_c28,setup_slack_ns,0.060621
pce_c28,synth_cells,23913
pce_c28,timed_endpoints,42223
pce_c28,wire_length_um,402329
pce_eco,bench_latency_cycles,14
pce_eco,bench_lookups_per_kcycle,1000
pce_eco,bench_workload_end_ns,5765
pce_eco,bench_workload_start_ns,2855
pce_eco,cell_area_um2,4639.66
pce_eco,core_area_um2,37294.5
pce_eco,die_area_um2,39016.1
pce_eco,eco_cells_changed,0
pce_eco,excepted_endpoints,0
pce_eco,exceptions,1
pce_eco,hold_slack_ns,0.010171
pce_eco,period_ns,0.909
pce_eco,power_mw,85.7246
pce_eco,setup_slack_ns,0.047601
pce_eco,synth_cells,21649
pce_eco,timed_endpoints,39177
pce_eco,wire_length_um,378781
pce_g12,bench_latency_cycles,14
pce_g12,bench_lookups_per_kcycle,1000
pce_g12,bench_workload_end_ns,5283
pce_g12,bench_workload_start_ns,2616
pce_g12,cell_area_um2,4632.04
pce_g12,core_area_um2,37294.5
pce_g12,die_area_um2,39016.1
pce_g12,excepted_endpoints,0
pce_g12,exceptions,1
pce_g12,hold_slack_ns,0.011724
pce_g12,period_ns,0.833
pce_g12,power_mw,93.706
pce_g12,setup_slack_ns,0.042747
pce_g12,synth_cells,21805
pce_g12,timed_endpoints,39175
pce_g12,wire_length_um,382044
pce_g12_eco,bench_latency_cycles,14
pce_g12_eco,bench_lookups_per_kcycle,1000
pce_g12_eco,bench_workload_end_ns,5283
pce_g12_eco,bench_workload_start_ns,2616
pce_g12_eco,cell_area_um2,4632.04
pce_g12_eco,core_area_um2,37294.5
pce_g12_eco,die_area_um2,39016.1
pce_g12_eco,eco_cells_changed,0
pce_g12_eco,excepted_endpoints,0
pce_g12_eco,exceptions,1
pce_g12_eco,hold_slack_ns,0.012369
pce_g12_eco,period_ns,0.833
pce_g12_eco,power_mw,93.8432
pce_g12_eco,setup_slack_ns,0.042747
pce_g12_eco,synth_cells,21787
pce_g12_eco,timed_endpoints,39177
pce_g12_eco,wire_length_um,386107
pce_lp,bench_latency_cycles,14
pce_lp,bench_lookups_per_kcycle,1000
pce_lp,bench_workload_end_ns,5765
pce_lp,bench_workload_start_ns,2855
pce_lp,cell_area_um2,4560.71
pce_lp,core_area_um2,37294.5
pce_lp,die_area_um2,39016.1
pce_lp,excepted_endpoints,0
pce_lp,exceptions,1
pce_lp,hold_slack_ns,0.007595
pce_lp,period_ns,0.909
pce_lp,power_mw,78.2679
pce_lp,setup_slack_ns,0.040727
pce_lp,synth_cells,22255
pce_lp,timed_endpoints,39580
pce_lp,wire_length_um,364747
pce_wt,bench_latency_cycles,14
pce_wt,bench_lookups_per_kcycle,1000
pce_wt,bench_workload_end_ns,5765
pce_wt,bench_workload_start_ns,2855
pce_wt,cell_area_um2,5253.8
pce_wt,core_area_um2,46909.1
pce_wt,die_area_um2,48837.6
pce_wt,excepted_endpoints,0
pce_wt,exceptions,1
pce_wt,hold_slack_ns,0.010536
pce_wt,period_ns,0.909
pce_wt,power_mw,82.6947
pce_wt,setup_slack_ns,0.046939
pce_wt,synth_cells,26585
pce_wt,timed_endpoints,42431
pce_wt,wire_length_um,441087
