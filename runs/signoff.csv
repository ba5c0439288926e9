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
olbia_fxs_eco,cell_area_um2,22841.3
olbia_fxs_eco,core_area_um2,47519.7
olbia_fxs_eco,die_area_um2,49449.6
olbia_fxs_eco,excepted_endpoints,358
olbia_fxs_eco,exceptions,14
olbia_fxs_eco,hold_slack_ns,0.00863
olbia_fxs_eco,max_delays_ns,1
olbia_fxs_eco,period_ns,1
olbia_fxs_eco,setup_slack_ns,0.01478
olbia_fxs_eco,synth_cells,128188
olbia_fxs_eco,timed_endpoints,106991
olbia_fxs_eco,wire_length_um,1.42806e+06
