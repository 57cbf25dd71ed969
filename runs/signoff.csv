name,figure,value
mesa_bpd,bench_block_cycles,4097
mesa_bpd,bench_cycles,92986
mesa_bpd,bench_report_latency_cycles,8524
mesa_bpd,cell_area_um2,1.26976e+06
mesa_bpd,core_area_um2,3.76868e+06
mesa_bpd,die_area_um2,3.85577e+06
mesa_bpd,excepted_endpoints,10688
mesa_bpd,exceptions,24
mesa_bpd,hold_slack_ns,0.040504
mesa_bpd,max_delays_ns,67.35
mesa_bpd,period_ns,7.35
mesa_bpd,power_mw,64.3104
mesa_bpd,setup_slack_ns,0.124143
mesa_bpd,synth_cells,56384
mesa_bpd,timed_endpoints,48003
mesa_bpd,wire_length_um,4.95472e+06
mesa_bpd_c,bench_block_cycles,4097
mesa_bpd_c,bench_cycles,92986
mesa_bpd_c,bench_report_latency_cycles,8524
mesa_bpd_c,cell_area_um2,1.26329e+06
mesa_bpd_c,core_area_um2,3.76868e+06
mesa_bpd_c,die_area_um2,3.85577e+06
mesa_bpd_c,excepted_endpoints,10970
mesa_bpd_c,exceptions,24
mesa_bpd_c,hold_slack_ns,0.066661
mesa_bpd_c,max_delays_ns,67.35
mesa_bpd_c,period_ns,7.35
mesa_bpd_c,power_mw,64.0605
mesa_bpd_c,setup_slack_ns,0.301475
mesa_bpd_c,synth_cells,55183
mesa_bpd_c,timed_endpoints,47959
mesa_bpd_c,wire_length_um,4.72231e+06
mesa_bpd_eco,bench_block_cycles,4097
mesa_bpd_eco,bench_cycles,92986
mesa_bpd_eco,bench_report_latency_cycles,8524
mesa_bpd_eco,cell_area_um2,1.28686e+06
mesa_bpd_eco,core_area_um2,3.76868e+06
mesa_bpd_eco,die_area_um2,3.85577e+06
mesa_bpd_eco,excepted_endpoints,10688
mesa_bpd_eco,exceptions,24
mesa_bpd_eco,hold_slack_ns,0.067119
mesa_bpd_eco,max_delays_ns,67.35
mesa_bpd_eco,period_ns,7.35
mesa_bpd_eco,power_mw,64.5734
mesa_bpd_eco,setup_slack_ns,0.204386
mesa_bpd_eco,synth_cells,70930
mesa_bpd_eco,timed_endpoints,48003
mesa_bpd_eco,wire_length_um,4.9585e+06
