name,figure,value
pec_cluster,bench_idle_end_ns,24067.5
pec_cluster,bench_idle_start_ns,1567.5
pec_cluster,bench_lone_ipc,1
pec_cluster,bench_lone_ipc_engine0,1
pec_cluster,bench_lone_ipc_engine1,1
pec_cluster,bench_lone_ipc_engine2,1
pec_cluster,bench_lone_ipc_engine3,1
pec_cluster,bench_mips,511.1
pec_cluster,bench_mips_engine_order,511.1
pec_cluster,bench_mips_random_phase,512.3
pec_cluster,bench_mips_thread_order,514.7
pec_cluster,bench_refill_loop_cycles,3
pec_cluster,bench_workload_end_ns,67222.5
pec_cluster,bench_workload_start_ns,7222.5
pec_cluster,cell_area_um2,78327.6
pec_cluster,core_area_um2,1.04601e+06
pec_cluster,die_area_um2,5.48296e+06
pec_cluster,excepted_endpoints,2
pec_cluster,exceptions,5
pec_cluster,hold_slack_ns,0.100333
pec_cluster,max_delays_ns,3.75
pec_cluster,period_ns,7.5
pec_cluster,power_mw,169.765
pec_cluster,setup_slack_ns,0.474953
pec_cluster,synth_cells,2437
pec_cluster,timed_endpoints,4699
pec_cluster,wire_length_um,1.15803e+06
pec_cluster_eco,bench_edge_checks,88
pec_cluster_eco,bench_edge_missed,0
pec_cluster_eco,bench_idle_end_ns,24067.5
pec_cluster_eco,bench_idle_start_ns,1567.5
pec_cluster_eco,bench_lone_ipc,1
pec_cluster_eco,bench_lone_ipc_engine0,1
pec_cluster_eco,bench_lone_ipc_engine1,1
pec_cluster_eco,bench_lone_ipc_engine2,1
pec_cluster_eco,bench_lone_ipc_engine3,1
pec_cluster_eco,bench_mips,510.5
pec_cluster_eco,bench_mips_engine_order,510.5
pec_cluster_eco,bench_mips_random_phase,512.3
pec_cluster_eco,bench_mips_thread_order,513.3
pec_cluster_eco,bench_refill_loop_cycles,3
pec_cluster_eco,bench_start_edge_worst,14
pec_cluster_eco,bench_thread0_missed,0
pec_cluster_eco,bench_thread0_missed_engine0,0
pec_cluster_eco,bench_thread0_missed_engine1,0
pec_cluster_eco,bench_thread0_missed_engine2,0
pec_cluster_eco,bench_thread0_missed_engine3,0
pec_cluster_eco,bench_workload_end_ns,67672.5
pec_cluster_eco,bench_workload_start_ns,7672.5
pec_cluster_eco,cell_area_um2,98373.1
pec_cluster_eco,core_area_um2,1.04601e+06
pec_cluster_eco,die_area_um2,5.48296e+06
pec_cluster_eco,excepted_endpoints,2
pec_cluster_eco,exceptions,5
pec_cluster_eco,hold_slack_ns,0.078744
pec_cluster_eco,max_delays_ns,3.75
pec_cluster_eco,period_ns,7.5
pec_cluster_eco,power_mw,172.562
pec_cluster_eco,setup_slack_ns,0.156149
pec_cluster_eco,synth_cells,3406
pec_cluster_eco,timed_endpoints,5093
pec_cluster_eco,wire_length_um,1.41505e+06
pec_engine,bench_idle_end_ns,24067.5
pec_engine,bench_idle_start_ns,1567.5
pec_engine,bench_lone_ipc,1
pec_engine,bench_lone_ipc_engine0,1
pec_engine,bench_lone_ipc_engine1,1
pec_engine,bench_lone_ipc_engine2,1
pec_engine,bench_lone_ipc_engine3,1
pec_engine,bench_mips,511.1
pec_engine,bench_mips_engine_order,511.1
pec_engine,bench_mips_random_phase,512.3
pec_engine,bench_mips_thread_order,514.7
pec_engine,bench_refill_loop_cycles,3
pec_engine,bench_workload_end_ns,67222.5
pec_engine,bench_workload_start_ns,7222.5
pec_engine,cell_area_um2,356530
pec_engine,core_area_um2,1.05855e+06
pec_engine,die_area_um2,1.07621e+06
pec_engine,excepted_endpoints,0
pec_engine,exceptions,2
pec_engine,hold_slack_ns,0.056552
pec_engine,period_ns,7.5
pec_engine,power_mw,37.1265
pec_engine,setup_slack_ns,0.204319
pec_engine,synth_cells,12861
pec_engine,timed_endpoints,15054
pec_engine,wire_length_um,1.0864e+06
pec_engine_eco,bench_idle_end_ns,24067.5
pec_engine_eco,bench_idle_start_ns,1567.5
pec_engine_eco,bench_lone_ipc,1
pec_engine_eco,bench_lone_ipc_engine0,1
pec_engine_eco,bench_lone_ipc_engine1,1
pec_engine_eco,bench_lone_ipc_engine2,1
pec_engine_eco,bench_lone_ipc_engine3,1
pec_engine_eco,bench_mips,510.5
pec_engine_eco,bench_mips_engine_order,510.5
pec_engine_eco,bench_mips_random_phase,512.3
pec_engine_eco,bench_mips_thread_order,513.3
pec_engine_eco,bench_refill_loop_cycles,3
pec_engine_eco,bench_thread0_missed,0
pec_engine_eco,bench_thread0_missed_engine0,0
pec_engine_eco,bench_thread0_missed_engine1,0
pec_engine_eco,bench_thread0_missed_engine2,0
pec_engine_eco,bench_thread0_missed_engine3,0
pec_engine_eco,bench_workload_end_ns,67672.5
pec_engine_eco,bench_workload_start_ns,7672.5
pec_engine_eco,cell_area_um2,370236
pec_engine_eco,core_area_um2,1.05855e+06
pec_engine_eco,die_area_um2,1.07621e+06
pec_engine_eco,excepted_endpoints,0
pec_engine_eco,exceptions,2
pec_engine_eco,hold_slack_ns,0.055594
pec_engine_eco,period_ns,7.5
pec_engine_eco,power_mw,37.4525
pec_engine_eco,setup_slack_ns,0.011227
pec_engine_eco,synth_cells,13200
pec_engine_eco,timed_endpoints,15222
pec_engine_eco,wire_length_um,1.17293e+06
pec_engine_eco1,bench_idle_end_ns,24067.5
pec_engine_eco1,bench_idle_start_ns,1567.5
pec_engine_eco1,bench_lone_ipc,1
pec_engine_eco1,bench_lone_ipc_engine0,1
pec_engine_eco1,bench_lone_ipc_engine1,1
pec_engine_eco1,bench_lone_ipc_engine2,1
pec_engine_eco1,bench_lone_ipc_engine3,1
pec_engine_eco1,bench_mips,512.3
pec_engine_eco1,bench_mips_engine_order,514.1
pec_engine_eco1,bench_mips_random_phase,512.3
pec_engine_eco1,bench_mips_thread_order,513.3
pec_engine_eco1,bench_refill_loop_cycles,3
pec_engine_eco1,bench_thread0_missed,0
pec_engine_eco1,bench_thread0_missed_engine0,0
pec_engine_eco1,bench_thread0_missed_engine1,0
pec_engine_eco1,bench_thread0_missed_engine2,0
pec_engine_eco1,bench_thread0_missed_engine3,0
pec_engine_eco1,bench_workload_end_ns,67395
pec_engine_eco1,bench_workload_start_ns,7395
pec_engine_eco1,cell_area_um2,360688
pec_engine_eco1,core_area_um2,1.05855e+06
pec_engine_eco1,die_area_um2,1.07621e+06
pec_engine_eco1,excepted_endpoints,0
pec_engine_eco1,exceptions,2
pec_engine_eco1,hold_slack_ns,0.055395
pec_engine_eco1,period_ns,7.5
pec_engine_eco1,power_mw,37.5683
pec_engine_eco1,setup_slack_ns,0.027712
pec_engine_eco1,synth_cells,12873
pec_engine_eco1,timed_endpoints,15060
pec_engine_eco1,wire_length_um,1.12633e+06
