name,figure,value
hba,bench_cycles,24732
hba,bench_latency_cycles,9
hba,bench_sweep_cycles,16413
hba,bench_sweep_updates_per_us,936.3
hba,bench_updates_per_us,999.6
hba,bench_workload_end_ns,21588
hba,bench_workload_report_holds,0
hba,bench_workload_start_ns,1580
hba,bench_workload_updates_per_us,999.6
hba,bench_workload_window_holds,8
hba,cell_area_um2,10202.9
hba,core_area_um2,67017.1
hba,die_area_um2,69334.5
hba,excepted_endpoints,350
hba,exceptions,16
hba,hold_slack_ns,0.00503
hba,max_delays_ns,11
hba,period_ns,1
hba,power_mw,148.689
hba,setup_slack_ns,0.005905
hba,synth_cells,47120
hba,timed_endpoints,50988
hba,wire_length_um,942705
