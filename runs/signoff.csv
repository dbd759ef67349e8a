name,figure,value
hlu,batch_cycles_over_target,-0.72
hlu,bench_banks,8
hlu,bench_batch_cycles,2.28
hlu,bench_latency_cycles,9
hlu,bench_workload_from_ns,1172.8
hlu,bench_workload_to_ns,5741.6
hlu,cell_area_um2,16032.1
hlu,core_area_um2,297184
hlu,die_area_um2,299912
hlu,excepted_endpoints,1092
hlu,exceptions,14
hlu,hold_slack_ns,-0.038691
hlu,max_delays_ns,11
hlu,period_ns,1
hlu,power_mw,343.27
hlu,setup_slack_ns,-0.002739
hlu,synth_cells,57791
hlu,timed_endpoints,85577
hlu,wire_length_um,2.7344e+06
hlu_bank,bench_banks,8
hlu_bank,bench_batch_cycles,2.28
hlu_bank,bench_latency_cycles,9
hlu_bank,bench_workload_from_ns,1172.8
hlu_bank,bench_workload_to_ns,5741.6
hlu_bank,cell_area_um2,2318.82
hlu_bank,core_area_um2,19230.7
hlu_bank,die_area_um2,19887.5
hlu_bank,excepted_endpoints,0
hlu_bank,exceptions,2
hlu_bank,hold_slack_ns,0.007199
hlu_bank,period_ns,1
hlu_bank,power_mw,34.8164
hlu_bank,setup_slack_ns,0.009468
hlu_bank,synth_cells,15315
hlu_bank,timed_endpoints,6548
hlu_bank,wire_length_um,251145
