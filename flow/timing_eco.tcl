set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl

set in_db $::env(IN_DB)
set sdc $::env(SDC)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_corner_views
read_db $in_db
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $grt_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $extraction_rules

# PORT HOLD
# The inputs' minimum delays move back, against the same reference register,
# so that the hold repair pads the port paths as sign-off times them.
dict for {clock patterns} $eco_port_hold_inputs {
  set ports [get_ports $patterns]
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$eco_port_hold_shift}] $ports
  puts "TIMING ECO: [llength $ports] inputs of $clock timed for hold $eco_port_hold_shift ps early"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/olbia_fxs_timing_eco_hold_before.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $out_dir/olbia_fxs_timing_eco_setup_before.rpt

# REPAIR
# Cells keep their places during the repair; only new and resized cells
# are legalized, and the nets whose pins they touch are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $changed $name]
      && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    dict set changed $name $inst
    incr moved
  }
}
set nets [dict create]
foreach inst [dict values $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "TIMING ECO: [dict size $changed] cells new, resized or moved ($moved moved), [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/olbia_fxs_timing_eco_congestion.rpt

detailed_route -output_drc $out_dir/olbia_fxs_timing_eco_drc.rpt \
  -droute_end_iter $drt_end_iterations \
  -verbose 1

set markers 0
if {[file exists $out_dir/olbia_fxs_timing_eco_drc.rpt]} {
  set report [open $out_dir/olbia_fxs_timing_eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}
set antenna_violations [check_antennas -report_file $out_dir/olbia_fxs_timing_eco_antenna.rpt]
puts "TIMING ECO: $markers violations left by the router, $antenna_violations antenna violations"

# TIMING AFTER THE ECO
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/olbia_fxs_timing_eco_hold_after.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $out_dir/olbia_fxs_timing_eco_setup_after.rpt

# CHECKPOINT
write_db $out_dir/olbia_fxs_timing_eco.odb
write_def $out_dir/olbia_fxs_timing_eco.def
if {$markers > 0 || $antenna_violations > 0} {
  error "the ECO route left $markers violations and $antenna_violations antenna violations"
}
