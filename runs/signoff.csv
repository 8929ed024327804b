name,figure,value
cutworm_tx,bench_latency_long_guard_cycles,4146
cutworm_tx,bench_latency_short_guard_cycles,4147
cutworm_tx,bench_strobe_lead_long_guard_cycles,892
cutworm_tx,bench_strobe_lead_short_guard_cycles,11
cutworm_tx,bench_tx_msps,100
cutworm_tx,bench_tx_msps_long_guard,100
cutworm_tx,bench_tx_msps_short_guard,100
cutworm_tx,bench_workload_end_ns,3.57582e+06
cutworm_tx,bench_workload_start_ns,3.4112e+06
cutworm_tx,cell_area_um2,1.16344e+06
cutworm_tx,core_area_um2,5.43691e+06
cutworm_tx,die_area_um2,9.89194e+06
cutworm_tx,excepted_endpoints,484
cutworm_tx,exceptions,20
cutworm_tx,hold_slack_ns,0.057268
cutworm_tx,max_delays_ns,10
cutworm_tx,period_ns,10
cutworm_tx,power_mw,51.1115
cutworm_tx,setup_slack_ns,-0.229878
cutworm_tx,synth_cells,61452
cutworm_tx,timed_endpoints,47115
cutworm_tx,wire_length_um,4.80032e+06
cutworm_tx_eco,bench_latency_long_guard_cycles,4146
cutworm_tx_eco,bench_latency_short_guard_cycles,4147
cutworm_tx_eco,bench_strobe_lead_long_guard_cycles,892
cutworm_tx_eco,bench_strobe_lead_short_guard_cycles,11
cutworm_tx_eco,bench_tx_msps,100
cutworm_tx_eco,bench_tx_msps_long_guard,100
cutworm_tx_eco,bench_tx_msps_short_guard,100
cutworm_tx_eco,bench_workload_end_ns,3.57582e+06
cutworm_tx_eco,bench_workload_start_ns,3.4112e+06
cutworm_tx_eco,cell_area_um2,1.17785e+06
cutworm_tx_eco,core_area_um2,5.43691e+06
cutworm_tx_eco,die_area_um2,9.89194e+06
cutworm_tx_eco,excepted_endpoints,480
cutworm_tx_eco,exceptions,20
cutworm_tx_eco,hold_slack_ns,0.040883
cutworm_tx_eco,max_delays_ns,10
cutworm_tx_eco,period_ns,10
cutworm_tx_eco,power_mw,52.2701
cutworm_tx_eco,setup_slack_ns,0.079176
cutworm_tx_eco,synth_cells,61386
cutworm_tx_eco,timed_endpoints,47113
cutworm_tx_eco,wire_length_um,4.81759e+06
