name,figure,value
uvira_lsu,bench_hit_latency_cycles,4
uvira_lsu,bench_hit_ops_per_kcycle,1000
uvira_lsu,bench_mbist_done_cycles,5143
uvira_lsu,bench_mbist_ready_cycles,5400
uvira_lsu,bench_switch_latency_cycles,3
uvira_lsu,bench_workload_accesses,10322
uvira_lsu,bench_workload_accesses_per_cycle,0.6673
uvira_lsu,bench_workload_cycles,15468
uvira_lsu,bench_workload_end_ns,177756
uvira_lsu,bench_workload_operations_per_cycle,0.3316
uvira_lsu,bench_workload_refills_per_access,0.1253
uvira_lsu,bench_workload_start_ns,61475
uvira_lsu,bench_workload_writebacks_per_access,0.1245
uvira_lsu,cell_area_um2,724994
uvira_lsu,core_area_um2,3.25553e+06
uvira_lsu,die_area_um2,3.33659e+06
uvira_lsu,excepted_endpoints,12238
uvira_lsu,exceptions,10
uvira_lsu,hold_slack_ns,0.047298
uvira_lsu,max_delays_ns,62.554
uvira_lsu,period_ns,7.518
uvira_lsu,power_mw,47.9614
uvira_lsu,setup_slack_ns,0.255002
uvira_lsu,synth_cells,32210
uvira_lsu,timed_endpoints,62445
uvira_lsu,wire_length_um,4.50833e+06
uvira_lsu_32k,bench_hit_latency_cycles,4
uvira_lsu_32k,bench_hit_latency_cycles_three_ways,4
uvira_lsu_32k,bench_hit_ops_per_kcycle,1000
uvira_lsu_32k,bench_hit_ops_per_kcycle_three_ways,1000
uvira_lsu_32k,bench_mbist_done_cycles,10263
uvira_lsu_32k,bench_mbist_ready_cycles,10776
uvira_lsu_32k,bench_switch_latency_cycles,3
uvira_lsu_32k,bench_switch_latency_cycles_three_ways,3
uvira_lsu_32k,bench_workload_accesses,10331
uvira_lsu_32k,bench_workload_accesses_per_cycle,0.6682
uvira_lsu_32k,bench_workload_cycles,15462
uvira_lsu_32k,bench_workload_end_ns,240125
uvira_lsu_32k,bench_workload_operations_per_cycle,0.3314
uvira_lsu_32k,bench_workload_refills_per_access,0.1254
uvira_lsu_32k,bench_workload_start_ns,123889
uvira_lsu_32k,bench_workload_writebacks_per_access,0.1247
uvira_lsu_32k,cell_area_um2,937736
uvira_lsu_32k,core_area_um2,4.82393e+06
uvira_lsu_32k,die_area_um2,4.92248e+06
uvira_lsu_32k,excepted_endpoints,15878
uvira_lsu_32k,exceptions,10
uvira_lsu_32k,hold_slack_ns,0.098298
uvira_lsu_32k,max_delays_ns,62.554
uvira_lsu_32k,period_ns,7.518
uvira_lsu_32k,power_mw,50.7442
uvira_lsu_32k,setup_slack_ns,0.215289
uvira_lsu_32k,synth_cells,44076
uvira_lsu_32k,timed_endpoints,79053
uvira_lsu_32k,wire_length_um,5.21622e+06
uvira_lsu_compact,bench_hit_latency_cycles,4
uvira_lsu_compact,bench_hit_latency_cycles_three_ways,4
uvira_lsu_compact,bench_hit_ops_per_kcycle,1000
uvira_lsu_compact,bench_hit_ops_per_kcycle_three_ways,1000
uvira_lsu_compact,bench_mbist_done_cycles,5143
uvira_lsu_compact,bench_mbist_ready_cycles,5400
uvira_lsu_compact,bench_switch_latency_cycles,3
uvira_lsu_compact,bench_switch_latency_cycles_three_ways,3
uvira_lsu_compact,bench_workload_accesses,10322
uvira_lsu_compact,bench_workload_accesses_per_cycle,0.6673
uvira_lsu_compact,bench_workload_cycles,15468
uvira_lsu_compact,bench_workload_end_ns,177756
uvira_lsu_compact,bench_workload_operations_per_cycle,0.3316
uvira_lsu_compact,bench_workload_refills_per_access,0.1253
uvira_lsu_compact,bench_workload_start_ns,61475
uvira_lsu_compact,bench_workload_writebacks_per_access,0.1245
uvira_lsu_compact,cell_area_um2,724993
uvira_lsu_compact,core_area_um2,2.80582e+06
uvira_lsu_compact,die_area_um2,2.88111e+06
uvira_lsu_compact,excepted_endpoints,12248
uvira_lsu_compact,exceptions,10
uvira_lsu_compact,hold_slack_ns,0.029054
uvira_lsu_compact,max_delays_ns,62.554
uvira_lsu_compact,period_ns,7.518
uvira_lsu_compact,power_mw,45.3425
uvira_lsu_compact,setup_slack_ns,0.12148
uvira_lsu_compact,synth_cells,32388
uvira_lsu_compact,timed_endpoints,62562
uvira_lsu_compact,wire_length_um,4.72883e+06
uvira_lsu_fast,bench_hit_latency_cycles,4
uvira_lsu_fast,bench_hit_latency_cycles_three_ways,4
uvira_lsu_fast,bench_hit_ops_per_kcycle,1000
uvira_lsu_fast,bench_hit_ops_per_kcycle_three_ways,1000
uvira_lsu_fast,bench_mbist_done_cycles,5143
uvira_lsu_fast,bench_mbist_ready_cycles,5400
uvira_lsu_fast,bench_switch_latency_cycles,3
uvira_lsu_fast,bench_switch_latency_cycles_three_ways,3
uvira_lsu_fast,bench_workload_accesses,10322
uvira_lsu_fast,bench_workload_accesses_per_cycle,0.6673
uvira_lsu_fast,bench_workload_cycles,15468
uvira_lsu_fast,bench_workload_end_ns,157611
uvira_lsu_fast,bench_workload_operations_per_cycle,0.3316
uvira_lsu_fast,bench_workload_refills_per_access,0.1253
uvira_lsu_fast,bench_workload_start_ns,54508
uvira_lsu_fast,bench_workload_writebacks_per_access,0.1245
uvira_lsu_fast,cell_area_um2,738301
uvira_lsu_fast,core_area_um2,3.25553e+06
uvira_lsu_fast,die_area_um2,3.33659e+06
uvira_lsu_fast,excepted_endpoints,12248
uvira_lsu_fast,exceptions,10
uvira_lsu_fast,hold_slack_ns,0.048001
uvira_lsu_fast,max_delays_ns,59.998
uvira_lsu_fast,period_ns,6.666
uvira_lsu_fast,power_mw,51.9141
uvira_lsu_fast,setup_slack_ns,0.04704
uvira_lsu_fast,synth_cells,32252
uvira_lsu_fast,timed_endpoints,62562
uvira_lsu_fast,wire_length_um,4.61479e+06
uvira_lsu_lp,bench_hit_latency_cycles,4
uvira_lsu_lp,bench_hit_latency_cycles_three_ways,4
uvira_lsu_lp,bench_hit_ops_per_kcycle,1000
uvira_lsu_lp,bench_hit_ops_per_kcycle_three_ways,1000
uvira_lsu_lp,bench_mbist_done_cycles,5143
uvira_lsu_lp,bench_mbist_ready_cycles,5400
uvira_lsu_lp,bench_switch_latency_cycles,3
uvira_lsu_lp,bench_switch_latency_cycles_three_ways,3
uvira_lsu_lp,bench_workload_accesses,10321
uvira_lsu_lp,bench_workload_accesses_per_cycle,0.6676
uvira_lsu_lp,bench_workload_cycles,15459
uvira_lsu_lp,bench_workload_end_ns,177763
uvira_lsu_lp,bench_workload_operations_per_cycle,0.3317
uvira_lsu_lp,bench_workload_refills_per_access,0.1253
uvira_lsu_lp,bench_workload_start_ns,61550
uvira_lsu_lp,bench_workload_writebacks_per_access,0.1247
uvira_lsu_lp,cell_area_um2,717459
uvira_lsu_lp,core_area_um2,3.25553e+06
uvira_lsu_lp,die_area_um2,3.33659e+06
uvira_lsu_lp,excepted_endpoints,12248
uvira_lsu_lp,exceptions,10
uvira_lsu_lp,hold_slack_ns,0.076839
uvira_lsu_lp,max_delays_ns,62.554
uvira_lsu_lp,period_ns,7.518
uvira_lsu_lp,power_mw,36.026
uvira_lsu_lp,setup_slack_ns,0.432152
uvira_lsu_lp,synth_cells,30332
uvira_lsu_lp,timed_endpoints,63321
uvira_lsu_lp,wire_length_um,4.19499e+06
uvira_lsu_way_disable,bench_hit_latency_cycles,4
uvira_lsu_way_disable,bench_hit_latency_cycles_three_ways,4
uvira_lsu_way_disable,bench_hit_ops_per_kcycle,1000
uvira_lsu_way_disable,bench_hit_ops_per_kcycle_three_ways,1000
uvira_lsu_way_disable,bench_mbist_done_cycles,5143
uvira_lsu_way_disable,bench_mbist_ready_cycles,5400
uvira_lsu_way_disable,bench_switch_latency_cycles,3
uvira_lsu_way_disable,bench_switch_latency_cycles_three_ways,3
uvira_lsu_way_disable,bench_workload_accesses,10322
uvira_lsu_way_disable,bench_workload_accesses_per_cycle,0.6673
uvira_lsu_way_disable,bench_workload_cycles,15468
uvira_lsu_way_disable,bench_workload_end_ns,177756
uvira_lsu_way_disable,bench_workload_operations_per_cycle,0.3316
uvira_lsu_way_disable,bench_workload_refills_per_access,0.1253
uvira_lsu_way_disable,bench_workload_start_ns,61475
uvira_lsu_way_disable,bench_workload_writebacks_per_access,0.1245
uvira_lsu_way_disable,cell_area_um2,728857
uvira_lsu_way_disable,core_area_um2,3.25553e+06
uvira_lsu_way_disable,die_area_um2,3.33659e+06
uvira_lsu_way_disable,excepted_endpoints,12252
uvira_lsu_way_disable,exceptions,10
uvira_lsu_way_disable,hold_slack_ns,0.050929
uvira_lsu_way_disable,max_delays_ns,62.554
uvira_lsu_way_disable,period_ns,7.518
uvira_lsu_way_disable,power_mw,44.9008
uvira_lsu_way_disable,setup_slack_ns,0.280536
uvira_lsu_way_disable,synth_cells,32388
uvira_lsu_way_disable,timed_endpoints,62564
uvira_lsu_way_disable,wire_length_um,4.46184e+06
