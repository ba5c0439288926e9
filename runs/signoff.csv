name,figure,value
olbia_fxs,bench_client_gbps,407.84
olbia_fxs,bench_full_calendar_gbps,411.51
olbia_fxs,bench_request_latency_cycles,5
olbia_fxs,bench_window_end_ns,28628
olbia_fxs,bench_window_start_ns,8628
olbia_fxs,cell_area_um2,25058.1
olbia_fxs,core_area_um2,47519.7
olbia_fxs,die_area_um2,49449.6
olbia_fxs,excepted_endpoints,358
olbia_fxs,exceptions,14
olbia_fxs,hold_slack_ns,0.007595
olbia_fxs,max_delays_ns,1
olbia_fxs,period_ns,1
olbia_fxs,power_mw,118.279
olbia_fxs,setup_slack_ns,0.027378
olbia_fxs,synth_cells,145584
olbia_fxs,timed_endpoints,112463
olbia_fxs,wire_length_um,1.51919e+06
olbia_fxs_eco,bench_client_gbps,407.84
olbia_fxs_eco,bench_request_latency_cycles,5
olbia_fxs_eco,bench_window_end_ns,28628
olbia_fxs_eco,bench_window_start_ns,8628
olbia_fxs_eco,cell_area_um2,25066.1
olbia_fxs_eco,core_area_um2,47519.7
olbia_fxs_eco,die_area_um2,49449.6
olbia_fxs_eco,excepted_endpoints,358
olbia_fxs_eco,exceptions,14
olbia_fxs_eco,hold_slack_ns,0.007585
olbia_fxs_eco,max_delays_ns,1
olbia_fxs_eco,period_ns,1
olbia_fxs_eco,power_mw,118.287
olbia_fxs_eco,setup_slack_ns,0.027041
olbia_fxs_eco,synth_cells,143873
olbia_fxs_eco,timed_endpoints,112471
olbia_fxs_eco,wire_length_um,1.52116e+06
