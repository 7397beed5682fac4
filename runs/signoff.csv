name,figure,value
rcu_slice,bench_complete_line_max_cycles,392
rcu_slice,bench_conflict_max_wait,6
rcu_slice,bench_cycles,2637
rcu_slice,bench_cycles_per_line,8
rcu_slice,bench_cycles_per_line_random,9.266
rcu_slice,bench_race_victim_kept,14
rcu_slice,bench_race_victim_spilled,57
rcu_slice,bench_reset_access_completed,18
rcu_slice,bench_reset_access_pslverr,6
rcu_slice,bench_spilled_parts,291
rcu_slice,bench_stall_parts_full,16
rcu_slice,bench_stall_victims_checked,5
rcu_slice,bench_stalled_parts,16
rcu_slice,bench_starve_max_cycles,66
rcu_slice,bench_streamed_victim_worst,23
rcu_slice,bench_workload_from_ns,301.8
rcu_slice,bench_workload_to_ns,2346.2
rcu_slice,bench_young_victim_first,45
rcu_slice,bench_young_victim_next,18
rcu_slice,cell_area_um2,1719.67
rcu_slice,core_area_um2,4715.17
rcu_slice,die_area_um2,4866.22
rcu_slice,excepted_endpoints,0
rcu_slice,exceptions,2
rcu_slice,hold_slack_ns,0.002001
rcu_slice,period_ns,0.943
rcu_slice,power_mw,20.847
rcu_slice,setup_slack_ns,0.020056
rcu_slice,synth_cells,8682
rcu_slice,timed_endpoints,12327
rcu_slice,wire_length_um,117918
rcu_slice_b0,bench_complete_line_max_cycles,392
rcu_slice_b0,bench_conflict_max_wait,4
rcu_slice_b0,bench_cycles,2637
rcu_slice_b0,bench_cycles_per_line,8
rcu_slice_b0,bench_cycles_per_line_random,8.341
rcu_slice_b0,bench_race_victim_kept,13
rcu_slice_b0,bench_race_victim_spilled,58
rcu_slice_b0,bench_reset_access_completed,18
rcu_slice_b0,bench_reset_access_pslverr,6
rcu_slice_b0,bench_second_line_cases_refused,33
rcu_slice_b0,bench_spilled_parts,536
rcu_slice_b0,bench_stall_parts_full,16
rcu_slice_b0,bench_stall_victims_checked,5
rcu_slice_b0,bench_stalled_parts,16
rcu_slice_b0,bench_starve_max_cycles,29
rcu_slice_b0,bench_starve_second_max_cycles,45
rcu_slice_b0,bench_streamed_victim_worst,31
rcu_slice_b0,bench_workload_from_ns,301.8
rcu_slice_b0,bench_workload_to_ns,2346.2
rcu_slice_b0,bench_young_victim_first,45
rcu_slice_b0,bench_young_victim_next,18
rcu_slice_b0,cell_area_um2,1719.67
rcu_slice_b0,core_area_um2,4715.17
rcu_slice_b0,die_area_um2,4866.22
rcu_slice_b0,excepted_endpoints,0
rcu_slice_b0,exceptions,2
rcu_slice_b0,hold_slack_ns,0.002001
rcu_slice_b0,period_ns,0.943
rcu_slice_b0,power_mw,20.847
rcu_slice_b0,setup_slack_ns,0.020044
rcu_slice_b0,synth_cells,8682
rcu_slice_b0,timed_endpoints,12327
rcu_slice_b0,wire_length_um,117959
