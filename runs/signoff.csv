name,figure,value
olbia_fxs,cell_area_um2,22183.7
olbia_fxs,core_area_um2,46529.6
olbia_fxs,die_area_um2,48439.9
olbia_fxs,excepted_endpoints,358
olbia_fxs,exceptions,14
olbia_fxs,hold_slack_ns,0.009648
olbia_fxs,max_delays_ns,1
olbia_fxs,period_ns,1
olbia_fxs,setup_slack_ns,0.00011
olbia_fxs,synth_cells,119565
olbia_fxs,timed_endpoints,105771
olbia_fxs,wire_length_um,1.43438e+06
