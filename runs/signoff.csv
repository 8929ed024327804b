name,figure,value
cutworm_tx,bench_latency_long_guard_cycles,4147
cutworm_tx,bench_latency_short_guard_cycles,4146
cutworm_tx,bench_tx_msps,100
cutworm_tx,bench_tx_msps_long_guard,100
cutworm_tx,bench_tx_msps_short_guard,100
cutworm_tx,bench_workload_end_ns,3.57578e+06
cutworm_tx,bench_workload_start_ns,3.41116e+06
cutworm_tx,cell_area_um2,1.17778e+06
cutworm_tx,core_area_um2,5.43691e+06
cutworm_tx,die_area_um2,9.89194e+06
cutworm_tx,excepted_endpoints,480
cutworm_tx,exceptions,20
cutworm_tx,hold_slack_ns,0.040987
cutworm_tx,max_delays_ns,10
cutworm_tx,period_ns,10
cutworm_tx,power_mw,52.3079
cutworm_tx,setup_slack_ns,0.079176
cutworm_tx,synth_cells,61435
cutworm_tx,timed_endpoints,47113
cutworm_tx,wire_length_um,4.81641e+06
