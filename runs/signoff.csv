name,figure,value
cabinet_rcu,bench_complete_line_max_cycles,392
cabinet_rcu,bench_conflict_max_wait,6
cabinet_rcu,bench_cycles,2637
cabinet_rcu,bench_cycles_per_line,8
cabinet_rcu,bench_cycles_per_line_random,9.266
cabinet_rcu,bench_race_victim_kept,14
cabinet_rcu,bench_race_victim_spilled,57
cabinet_rcu,bench_reset_access_completed,18
cabinet_rcu,bench_reset_access_pslverr,6
cabinet_rcu,bench_spilled_parts,291
cabinet_rcu,bench_stall_parts_full,16
cabinet_rcu,bench_stall_victims_checked,5
cabinet_rcu,bench_stalled_parts,16
cabinet_rcu,bench_starve_max_cycles,66
cabinet_rcu,bench_streamed_victim_worst,23
cabinet_rcu,bench_workload_from_ns,301.8
cabinet_rcu,bench_workload_to_ns,2346.2
cabinet_rcu,bench_young_victim_first,45
cabinet_rcu,bench_young_victim_next,18
cabinet_rcu,cell_area_um2,8943.59
cabinet_rcu,core_area_um2,40660.4
cabinet_rcu,die_area_um2,41772.1
cabinet_rcu,die_aspect,1.82068
cabinet_rcu,excepted_endpoints,17836
cabinet_rcu,exceptions,18
cabinet_rcu,hold_slack_ns,-0.0038
cabinet_rcu,max_delays_ns,15.943
cabinet_rcu,period_ns,0.943
cabinet_rcu,power_mw,142.931
cabinet_rcu,setup_slack_ns,-0.069255
cabinet_rcu,synth_cells,50252
cabinet_rcu,timed_endpoints,48674
cabinet_rcu,wire_length_um,657014
cabinet_rcu_b0,bench_complete_line_max_cycles,392
cabinet_rcu_b0,bench_conflict_max_wait,4
cabinet_rcu_b0,bench_cycles,2637
cabinet_rcu_b0,bench_cycles_per_line,8
cabinet_rcu_b0,bench_cycles_per_line_random,8.341
cabinet_rcu_b0,bench_race_victim_kept,13
cabinet_rcu_b0,bench_race_victim_spilled,58
cabinet_rcu_b0,bench_reset_access_completed,18
cabinet_rcu_b0,bench_reset_access_pslverr,6
cabinet_rcu_b0,bench_second_line_cases_refused,33
cabinet_rcu_b0,bench_spilled_parts,536
cabinet_rcu_b0,bench_stall_parts_full,16
cabinet_rcu_b0,bench_stall_victims_checked,5
cabinet_rcu_b0,bench_stalled_parts,16
cabinet_rcu_b0,bench_starve_max_cycles,29
cabinet_rcu_b0,bench_starve_second_max_cycles,45
cabinet_rcu_b0,bench_streamed_victim_worst,31
cabinet_rcu_b0,bench_workload_from_ns,301.8
cabinet_rcu_b0,bench_workload_to_ns,2346.2
cabinet_rcu_b0,bench_young_victim_first,45
cabinet_rcu_b0,bench_young_victim_next,18
cabinet_rcu_b0,cell_area_um2,8943.59
cabinet_rcu_b0,core_area_um2,40660.4
cabinet_rcu_b0,die_area_um2,41772.1
cabinet_rcu_b0,die_aspect,1.82068
cabinet_rcu_b0,excepted_endpoints,17836
cabinet_rcu_b0,exceptions,18
cabinet_rcu_b0,hold_slack_ns,-0.00593
cabinet_rcu_b0,max_delays_ns,15.943
cabinet_rcu_b0,period_ns,0.943
cabinet_rcu_b0,power_mw,142.943
cabinet_rcu_b0,setup_slack_ns,-0.530136
cabinet_rcu_b0,synth_cells,50365
cabinet_rcu_b0,timed_endpoints,48674
cabinet_rcu_b0,wire_length_um,658400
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
