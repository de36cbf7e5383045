name,figure,value
uvira_lsu,bench_hit_latency_cycles,4
uvira_lsu,bench_hit_ops_per_kcycle,1000
uvira_lsu,bench_switch_latency_cycles,3
uvira_lsu,bench_workload_end_ns,177763
uvira_lsu,bench_workload_start_ns,61550
uvira_lsu,cell_area_um2,722721
uvira_lsu,core_area_um2,3.25553e+06
uvira_lsu,die_area_um2,3.33659e+06
uvira_lsu,excepted_endpoints,12264
uvira_lsu,exceptions,10
uvira_lsu,hold_slack_ns,0.018691
uvira_lsu,max_delays_ns,62.554
uvira_lsu,period_ns,7.518
uvira_lsu,power_mw,47.3323
uvira_lsu,setup_slack_ns,0.378702
uvira_lsu,synth_cells,32318
uvira_lsu,timed_endpoints,62439
uvira_lsu,wire_length_um,4.32971e+06
