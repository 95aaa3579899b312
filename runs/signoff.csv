name,figure,value
osem_engine,bench_cycles,4892
osem_engine,bench_drain_cycles,39
osem_engine,bench_entries_per_cycle,4
osem_engine,bench_workload_end_ns,3337.5
osem_engine,bench_workload_start_ns,1038.63
osem_engine,cell_area_um2,15860.6
osem_engine,core_area_um2,44687.1
osem_engine,die_area_um2,46569.5
osem_engine,excepted_endpoints,240
osem_engine,exceptions,15
osem_engine,hold_slack_ns,0.004269
osem_engine,max_delays_ns,14.889
osem_engine,period_ns,0.889
osem_engine,power_mw,93.439
osem_engine,setup_slack_ns,0.040709
osem_engine,synth_cells,91845
osem_engine,timed_endpoints,74782
osem_engine,wire_length_um,767285
osem_engine-eco1,bench_cycles,4901
osem_engine-eco1,bench_drain_cycles,39
osem_engine-eco1,bench_entries_per_cycle,4
osem_engine-eco1,bench_workload_end_ns,3337.5
osem_engine-eco1,bench_workload_start_ns,1038.63
osem_engine-eco1,cell_area_um2,15916.2
osem_engine-eco1,core_area_um2,44687.1
osem_engine-eco1,die_area_um2,46569.5
osem_engine-eco1,excepted_endpoints,308
osem_engine-eco1,exceptions,15
osem_engine-eco1,hold_slack_ns,0.004363
osem_engine-eco1,max_delays_ns,14.889
osem_engine-eco1,period_ns,0.889
osem_engine-eco1,power_mw,93.6253
osem_engine-eco1,setup_slack_ns,0.040709
osem_engine-eco1,synth_cells,91431
osem_engine-eco1,timed_endpoints,75034
osem_engine-eco1,wire_length_um,777191
osem_engine_1250mhz,bench_cycles,4925
osem_engine_1250mhz,bench_drain_cycles,39
osem_engine_1250mhz,bench_entries_per_cycle,4
osem_engine_1250mhz,bench_workload_end_ns,3003.67
osem_engine_1250mhz,bench_workload_start_ns,942.438
osem_engine_1250mhz,cell_area_um2,15942.2
osem_engine_1250mhz,core_area_um2,44687.1
osem_engine_1250mhz,die_area_um2,46569.5
osem_engine_1250mhz,excepted_endpoints,310
osem_engine_1250mhz,exceptions,15
osem_engine_1250mhz,hold_slack_ns,0.00555
osem_engine_1250mhz,max_delays_ns,14.8
osem_engine_1250mhz,period_ns,0.8
osem_engine_1250mhz,power_mw,104.476
osem_engine_1250mhz,setup_slack_ns,0.04084
osem_engine_1250mhz,synth_cells,93126
osem_engine_1250mhz,timed_endpoints,75027
osem_engine_1250mhz,wire_length_um,761652
osem_engine_lp,bench_cycles,4901
osem_engine_lp,bench_drain_cycles,39
osem_engine_lp,bench_entries_per_cycle,4
osem_engine_lp,bench_workload_end_ns,3337.5
osem_engine_lp,bench_workload_start_ns,1038.63
osem_engine_lp,cell_area_um2,15574
osem_engine_lp,core_area_um2,44687.1
osem_engine_lp,die_area_um2,46569.5
osem_engine_lp,excepted_endpoints,308
osem_engine_lp,exceptions,15
osem_engine_lp,hold_slack_ns,0.005042
osem_engine_lp,logic_power_mw,26.8952
osem_engine_lp,max_delays_ns,14.889
osem_engine_lp,period_ns,0.889
osem_engine_lp,power_mw,77.5159
osem_engine_lp,setup_slack_ns,0.042134
osem_engine_lp,synth_cells,86252
osem_engine_lp,timed_endpoints,75526
osem_engine_lp,wire_length_um,739318
