name,figure,value
olbia_fxs,cell_area_um2,22833.1
olbia_fxs,core_area_um2,47519.7
olbia_fxs,die_area_um2,49449.6
olbia_fxs,excepted_endpoints,358
olbia_fxs,exceptions,14
olbia_fxs,hold_slack_ns,0.00863
olbia_fxs,max_delays_ns,1
olbia_fxs,period_ns,1
olbia_fxs,setup_slack_ns,0.014648
olbia_fxs,synth_cells,127495
olbia_fxs,timed_endpoints,106983
olbia_fxs,wire_length_um,1.42707e+06
