name,figure,value
mesa_bpd,bench_block_cycles,4097
mesa_bpd,bench_cycles,92986
mesa_bpd,bench_report_latency_cycles,8524
mesa_bpd,cell_area_um2,1.29791e+06
mesa_bpd,core_area_um2,3.76868e+06
mesa_bpd,die_area_um2,3.85577e+06
mesa_bpd,excepted_endpoints,10982
mesa_bpd,exceptions,24
mesa_bpd,hold_slack_ns,0.079662
mesa_bpd,max_delays_ns,67.35
mesa_bpd,period_ns,7.35
mesa_bpd,power_mw,78.1376
mesa_bpd,setup_slack_ns,0.293105
mesa_bpd,synth_cells,55436
mesa_bpd,timed_endpoints,47959
mesa_bpd,wire_length_um,4.6962e+06
