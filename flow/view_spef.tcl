set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_db $::env(DB)

# The kit's extraction rules hold one model, so the slow and the fast
# corner get the same parasitics.
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
foreach spef $::env(OUTS) {
  write_spef $spef
}
