set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corner_views.tcl

set corner $::env(CORNER)

read_db $::env(DB)
read_one_corner $corner

# The parasitics come ahead of the constraints, which place the port budgets
# at the mean clock arrival that they give.
read_spef -corner $corner $::env(SPEF)

# CONSTRAINTS WITHOUT DRIVING CELLS
# A timing model counts the clock port's driving cell into every arc, so the
# top would read its own driver twice. The functional constraints are read
# without those lines.
set in [open $::env(SDC)]
set text [read $in]
close $in
regsub -all {\\\n} $text { } text
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
set sdc $::env(WORK_DIR)/olbia_fxs_${corner}_model.sdc
set out [open $sdc w]
puts $out [join $kept \n]
close $out
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name olbia_fxs_$corner -cell_name $top_module $::env(OUT)
