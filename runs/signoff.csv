name,figure,value
pec_cluster,bench_idle_end_ns,24067.5
pec_cluster,bench_idle_start_ns,1567.5
pec_cluster,bench_lone_ipc,1
pec_cluster,bench_lone_ipc_engine0,1
pec_cluster,bench_lone_ipc_engine1,1
pec_cluster,bench_lone_ipc_engine2,1
pec_cluster,bench_lone_ipc_engine3,1
pec_cluster,bench_mips,496.1
pec_cluster,bench_workload_end_ns,67485
pec_cluster,bench_workload_start_ns,7485
pec_cluster,cell_area_um2,75627.8
pec_cluster,core_area_um2,1.04601e+06
pec_cluster,die_area_um2,5.48296e+06
pec_cluster,excepted_endpoints,2
pec_cluster,exceptions,5
pec_cluster,hold_slack_ns,0.049048
pec_cluster,max_delays_ns,3.75
pec_cluster,period_ns,7.5
pec_cluster,power_mw,162.195
pec_cluster,setup_slack_ns,0.51389
pec_cluster,synth_cells,2369
pec_cluster,timed_endpoints,4675
pec_cluster,wire_length_um,1.19475e+06
pec_engine,bench_idle_end_ns,24067.5
pec_engine,bench_idle_start_ns,1567.5
pec_engine,bench_lone_ipc,1
pec_engine,bench_lone_ipc_engine0,1
pec_engine,bench_lone_ipc_engine1,1
pec_engine,bench_lone_ipc_engine2,1
pec_engine,bench_lone_ipc_engine3,1
pec_engine,bench_mips,496.1
pec_engine,bench_workload_end_ns,67485
pec_engine,bench_workload_start_ns,7485
pec_engine,cell_area_um2,352752
pec_engine,core_area_um2,1.05855e+06
pec_engine,die_area_um2,1.07621e+06
pec_engine,excepted_endpoints,0
pec_engine,exceptions,2
pec_engine,hold_slack_ns,0.07318
pec_engine,period_ns,7.5
pec_engine,power_mw,35.3647
pec_engine,setup_slack_ns,0.346394
pec_engine,synth_cells,12861
pec_engine,timed_endpoints,15054
pec_engine,wire_length_um,1.06935e+06
