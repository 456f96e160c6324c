name,figure,value
hba,bench_cycles,23772
hba,bench_latency_cycles,9
hba,bench_sweep_cycles,16413
hba,bench_sweep_updates_per_us,936.3
hba,bench_updates_per_us,999.6
hba,bench_workload_end_ns,21108
hba,bench_workload_start_ns,1100
hba,cell_area_um2,10063.2
hba,core_area_um2,67017.1
hba,die_area_um2,69334.5
hba,excepted_endpoints,350
hba,exceptions,16
hba,hold_slack_ns,0.002851
hba,max_delays_ns,11
hba,period_ns,1
hba,power_mw,148.026
hba,setup_slack_ns,0.006394
hba,synth_cells,46652
hba,timed_endpoints,50920
hba,wire_length_um,935757
