set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corner_views.tcl

# The mode's constraints as the timer reads them on the routed block, with
# the port budgets fixed to the registers' mean clock arrival. The written
# file then needs neither this flow nor the sign-off helper that it sources.
read_db $::env(DB)
read_one_corner slow
read_spef -corner slow $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)
