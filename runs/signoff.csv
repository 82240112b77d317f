name,figure,value
pinnacle_ldpc,bench_throughput_mbps,300
pinnacle_ldpc,bench_workload_first_release_ns,9955
pinnacle_ldpc,bench_workload_last_release_ns,77155
pinnacle_ldpc,cell_area_um2,22202.4
pinnacle_ldpc,core_area_um2,51439.2
pinnacle_ldpc,die_area_um2,53456.6
pinnacle_ldpc,excepted_endpoints,356
pinnacle_ldpc,exceptions,14
pinnacle_ldpc,hold_slack_ns,0.003126
pinnacle_ldpc,max_delays_ns,11
pinnacle_ldpc,period_ns,1
pinnacle_ldpc,power_mw,90.5805
pinnacle_ldpc,setup_slack_ns,0.023627
pinnacle_ldpc,synth_cells,135630
pinnacle_ldpc,timed_endpoints,114175
pinnacle_ldpc,wire_length_um,1.28038e+06
pinnacle_ldpc_leakage,bench_throughput_mbps,300
pinnacle_ldpc_leakage,bench_workload_first_release_ns,9955
pinnacle_ldpc_leakage,bench_workload_last_release_ns,77155
pinnacle_ldpc_leakage,cell_area_um2,22202.4
pinnacle_ldpc_leakage,core_area_um2,51439.2
pinnacle_ldpc_leakage,die_area_um2,53456.6
pinnacle_ldpc_leakage,excepted_endpoints,356
pinnacle_ldpc_leakage,exceptions,14
pinnacle_ldpc_leakage,hold_slack_ns,0.003058
pinnacle_ldpc_leakage,max_delays_ns,11
pinnacle_ldpc_leakage,period_ns,1
pinnacle_ldpc_leakage,power_mw,87.9084
pinnacle_ldpc_leakage,setup_slack_ns,0.005204
pinnacle_ldpc_leakage,synth_cells,135630
pinnacle_ldpc_leakage,timed_endpoints,114175
pinnacle_ldpc_leakage,wire_length_um,1.28038e+06
