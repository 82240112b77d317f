name,figure,value
pinnacle_ldpc,bench_throughput_mbps,300
pinnacle_ldpc,bench_workload_first_release_ns,9955
pinnacle_ldpc,bench_workload_last_release_ns,77155
pinnacle_ldpc,cell_area_um2,24197.4
pinnacle_ldpc,core_area_um2,57274.9
pinnacle_ldpc,die_area_um2,59406.2
pinnacle_ldpc,excepted_endpoints,356
pinnacle_ldpc,exceptions,14
pinnacle_ldpc,hold_slack_ns,-0.01821
pinnacle_ldpc,max_delays_ns,11
pinnacle_ldpc,period_ns,1
pinnacle_ldpc,power_mw,97.8542
pinnacle_ldpc,setup_slack_ns,0.012554
pinnacle_ldpc,synth_cells,166762
pinnacle_ldpc,timed_endpoints,110655
pinnacle_ldpc,wire_length_um,1.24088e+06
