name,figure,value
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
pec_engine,cell_area_um2,350353
pec_engine,core_area_um2,1.05815e+06
pec_engine,die_area_um2,1.07581e+06
pec_engine,excepted_endpoints,0
pec_engine,exceptions,2
pec_engine,hold_slack_ns,0.077938
pec_engine,period_ns,7.5
pec_engine,power_mw,34.3795
pec_engine,setup_slack_ns,0.398126
pec_engine,synth_cells,12867
pec_engine,timed_endpoints,15054
pec_engine,wire_length_um,1.10143e+06
