set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl
source $flow_dir/route_checks.tcl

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
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
foreach {layers adjustment} $grt_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GUIDES
# The guides come from a global route of the repaired design in this session.
set m7 [[[ord::get_db] getTech] findLayer M7]
set bands 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    incr bands
  }
}
if {$bands == 0} {
  error "the M7 reservation is missing"
}
file delete $out_dir/olbia_fxs_guides_congestion.rpt
clear_route_markers
global_route -allow_congestion -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $out_dir/olbia_fxs_guides_congestion.rpt
stop_on_overflow $out_dir/olbia_fxs_guides_congestion.rpt "global route for the guides"

# DETAILED ROUTE
# Antenna violations are cured at the end of the route where a kit states
# rules; the check after it confirms none is left.
# A run against a deadline gives its own limit; the file stop ends the route
# early with what it has.
set time_limit [expr {[info exists ::env(DRT_TIME_LIMIT)] ? $::env(DRT_TIME_LIMIT) : $drt_time_limit}]
detailed_route -output_drc $out_dir/olbia_fxs_route_drc.rpt \
  -droute_end_iter $drt_end_iterations \
  -droute_time_limit $time_limit \
  -droute_stop_file $out_dir/stop \
  -verbose 1
write_db $out_dir/olbia_fxs_routed.odb

set markers 0
if {[file exists $out_dir/olbia_fxs_route_drc.rpt]} {
  set report [open $out_dir/olbia_fxs_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}
puts "DROUTE: $markers violations left by the router"
set antenna_violations [check_antennas -report_file $out_dir/olbia_fxs_route_antenna.rpt]
puts "DROUTE: $antenna_violations antenna violations"
write_def $out_dir/olbia_fxs_routed.def
if {$markers > 0 || $antenna_violations > 0} {
  error "detailed route left $markers violations and $antenna_violations antenna violations"
}
