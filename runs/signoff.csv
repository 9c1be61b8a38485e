name,figure,value
kerala_tnr,bench_cycles,68308
kerala_tnr,bench_lane_samples_per_cycle,1
kerala_tnr,bench_latency_over_line,80
kerala_tnr,bench_workload_end_ns,569206
kerala_tnr,bench_workload_start_ns,217213
kerala_tnr,cell_area_um2,1.57457e+06
kerala_tnr,core_area_um2,4.11278e+06
kerala_tnr,die_area_um2,7.68398e+06
kerala_tnr,excepted_endpoints,28114
kerala_tnr,exceptions,15
kerala_tnr,hold_slack_ns,0.029974
kerala_tnr,max_delays_ns,8
kerala_tnr,multicycles,3
kerala_tnr,period_ns,8.333
kerala_tnr,power_mw,122.357
kerala_tnr,setup_slack_ns,0.061738
kerala_tnr,synth_cells,133483
kerala_tnr,timed_endpoints,111255
kerala_tnr,wire_length_um,4.89076e+06
kerala_tnr_eco,bench_cycles,68308
kerala_tnr_eco,bench_lane_samples_per_cycle,1
kerala_tnr_eco,bench_latency_over_line,80
kerala_tnr_eco,bench_workload_end_ns,569206
kerala_tnr_eco,bench_workload_start_ns,217213
kerala_tnr_eco,cell_area_um2,1.50738e+06
kerala_tnr_eco,core_area_um2,4.11278e+06
kerala_tnr_eco,die_area_um2,7.68398e+06
kerala_tnr_eco,excepted_endpoints,26734
kerala_tnr_eco,exceptions,15
kerala_tnr_eco,hold_slack_ns,0.025427
kerala_tnr_eco,max_delays_ns,8
kerala_tnr_eco,multicycles,3
kerala_tnr_eco,period_ns,8.333
kerala_tnr_eco,power_mw,119.356
kerala_tnr_eco,setup_slack_ns,0.357602
kerala_tnr_eco,synth_cells,129672
kerala_tnr_eco,timed_endpoints,105597
kerala_tnr_eco,wire_length_um,4.69425e+06
