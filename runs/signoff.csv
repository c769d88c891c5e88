name,figure,value
chukar,bench_window_end_ns,559035
chukar,bench_window_start_ns,211195
chukar,bench_workload_kcps,3996
chukar,cell_area_um2,871297
chukar,core_area_um2,3.28367e+06
chukar,die_area_um2,6.79547e+06
chukar,excepted_endpoints,3180
chukar,exceptions,26
chukar,hold_slack_ns,0.039817
chukar,max_delays_ns,28.695
chukar,period_ns,8.695
chukar,power_mw,43.8126
chukar,setup_slack_ns,0.886388
chukar,synth_cells,37028
chukar,timed_endpoints,69248
chukar,wire_length_um,3.16377e+06
