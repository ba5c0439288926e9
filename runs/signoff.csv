name,figure,value
olbia_fxs,bench_client_gbps,406.11
olbia_fxs,bench_request_latency_cycles,5
olbia_fxs,bench_window_end_ns,28628
olbia_fxs,bench_window_start_ns,8628
olbia_fxs,cell_area_um2,24045.3
olbia_fxs,core_area_um2,47519.7
olbia_fxs,die_area_um2,49449.6
olbia_fxs,excepted_endpoints,358
olbia_fxs,exceptions,14
olbia_fxs,hold_slack_ns,0.009945
olbia_fxs,max_delays_ns,1
olbia_fxs,period_ns,1
olbia_fxs,power_mw,117.223
olbia_fxs,setup_slack_ns,0.014278
olbia_fxs,synth_cells,133882
olbia_fxs,timed_endpoints,107439
olbia_fxs,wire_length_um,1.55602e+06
olbia_fxs_eco,cell_area_um2,22981.3
olbia_fxs_eco,core_area_um2,47519.7
olbia_fxs_eco,die_area_um2,49449.6
olbia_fxs_eco,excepted_endpoints,358
olbia_fxs_eco,exceptions,14
olbia_fxs_eco,hold_slack_ns,0.010084
olbia_fxs_eco,max_delays_ns,1
olbia_fxs_eco,period_ns,1
olbia_fxs_eco,setup_slack_ns,0.018146
olbia_fxs_eco,synth_cells,128929
olbia_fxs_eco,timed_endpoints,107063
olbia_fxs_eco,wire_length_um,1.39067e+06
