name,figure,value
chukar,bench_window_end_ns,558988
chukar,bench_window_start_ns,211188
chukar,bench_workload_kcps,3996
chukar,cell_area_um2,875555
chukar,core_area_um2,3.28367e+06
chukar,die_area_um2,6.79547e+06
chukar,excepted_endpoints,3176
chukar,exceptions,26
chukar,hold_slack_ns,0.034272
chukar,max_delays_ns,28.695
chukar,period_ns,8.695
chukar,power_mw,45.8211
chukar,setup_slack_ns,1.08383
chukar,synth_cells,37028
chukar,timed_endpoints,69246
chukar,wire_length_um,3.15019e+06
chukar-115,bench_window_end_ns,559014
chukar-115,bench_window_start_ns,211214
chukar-115,bench_workload_kcps,3996
chukar-115,cell_area_um2,937716
chukar-115,core_area_um2,3.28367e+06
chukar-115,die_area_um2,6.79547e+06
chukar-115,excepted_endpoints,3336
chukar-115,exceptions,26
chukar-115,hold_slack_ns,0.036701
chukar-115,max_delays_ns,28.695
chukar-115,period_ns,8.695
chukar-115,power_mw,48.5562
chukar-115,setup_slack_ns,1.00175
chukar-115,synth_cells,39255
chukar-115,timed_endpoints,73245
chukar-115,wire_length_um,3.4303e+06
chukar-125,bench_window_end_ns,531172
chukar-125,bench_window_start_ns,211172
chukar-125,bench_workload_kcps,3993
chukar-125,cell_area_um2,937716
chukar-125,core_area_um2,3.28367e+06
chukar-125,die_area_um2,6.79547e+06
chukar-125,excepted_endpoints,3336
chukar-125,exceptions,26
chukar-125,hold_slack_ns,0.036701
chukar-125,max_delays_ns,28
chukar-125,period_ns,8
chukar-125,power_mw,50.2096
chukar-125,setup_slack_ns,0.306749
chukar-125,synth_cells,39255
chukar-125,timed_endpoints,73245
chukar-125,wire_length_um,3.4303e+06
chukar-eco,bench_window_end_ns,559014
chukar-eco,bench_window_start_ns,211214
chukar-eco,bench_workload_kcps,3996
chukar-eco,cell_area_um2,925235
chukar-eco,core_area_um2,3.28367e+06
chukar-eco,die_area_um2,6.79547e+06
chukar-eco,excepted_endpoints,3304
chukar-eco,exceptions,26
chukar-eco,hold_slack_ns,0.039169
chukar-eco,max_delays_ns,28.695
chukar-eco,period_ns,8.695
chukar-eco,power_mw,49.1834
chukar-eco,setup_slack_ns,0.560282
chukar-eco,synth_cells,39209
chukar-eco,timed_endpoints,72990
chukar-eco,wire_length_um,3.35088e+06
chukar-metal,bench_window_end_ns,559014
chukar-metal,bench_window_start_ns,211214
chukar-metal,bench_workload_kcps,3996
chukar-metal,cell_area_um2,934641
chukar-metal,core_area_um2,3.28367e+06
chukar-metal,die_area_um2,6.79547e+06
chukar-metal,excepted_endpoints,3304
chukar-metal,exceptions,26
chukar-metal,hold_slack_ns,0.044163
chukar-metal,max_delays_ns,28.695
chukar-metal,period_ns,8.695
chukar-metal,power_mw,49.2152
chukar-metal,setup_slack_ns,0.55331
chukar-metal,synth_cells,39244
chukar-metal,timed_endpoints,73038
chukar-metal,wire_length_um,3.36304e+06
chukar-spare,bench_window_end_ns,559014
chukar-spare,bench_window_start_ns,211214
chukar-spare,bench_workload_kcps,3996
chukar-spare,cell_area_um2,934641
chukar-spare,core_area_um2,3.28367e+06
chukar-spare,die_area_um2,6.79547e+06
chukar-spare,excepted_endpoints,3304
chukar-spare,exceptions,26
chukar-spare,hold_slack_ns,0.039152
chukar-spare,max_delays_ns,28.695
chukar-spare,period_ns,8.695
chukar-spare,power_mw,49.1864
chukar-spare,setup_slack_ns,0.561524
chukar-spare,synth_cells,39209
chukar-spare,timed_endpoints,72990
chukar-spare,wire_length_um,3.35959e+06
