set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl
source $flow_dir/clock_report.tcl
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
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $grt_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]

# M7 RESERVATION
# The floorplan's M7 bands are obstructions of the database, so both routers
# keep off them.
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
puts "GROUTE: $bands reserved M7 bands kept"

# UNCONSTRAINED ENDPOINTS
# An input port that drives nothing (apb_paddr[1:0], since the registers are
# word aligned) is listed too, and passes.
proc stop_on_unconstrained {step} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set open {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
        && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      continue
    }
    lappend open $name
  }
  if {[llength $open] > 0} {
    puts $text
    error "[llength $open] unconstrained endpoints ($step), such as [lrange $open 0 4]"
  }
}
stop_on_unconstrained "after the tree"

# GLOBAL ROUTE
file delete $out_dir/olbia_fxs_groute_congestion.rpt
clear_route_markers
global_route -allow_congestion -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $out_dir/olbia_fxs_groute_congestion.rpt
# The first route serves the repair's estimates; only the last one, whose
# guides the detailed router takes, must be free of overflow.
stop_on_overflow $out_dir/olbia_fxs_groute_congestion.rpt "first global route" 0

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design_switching {*}[expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : {}}]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
global_connect

file delete $out_dir/olbia_fxs_groute_repaired_congestion.rpt
clear_route_markers
global_route -allow_congestion -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $out_dir/olbia_fxs_groute_repaired_congestion.rpt
# The detailed route stage routes globally again in a session of its own and
# stops there on overflow; in this session, after the first route, the same
# placement came out one track over where a fresh route had none.
stop_on_overflow $out_dir/olbia_fxs_groute_repaired_congestion.rpt "global route after repair" 0

# ANTENNAS
# The ASAP7 technology file states no antenna rules, so nothing is expected
# here; the repair stays so that a kit with rules is served.
set antenna_violations [check_antennas -report_file $out_dir/olbia_fxs_groute_antenna.rpt]
puts "GROUTE: $antenna_violations antenna violations on global routes"
if {$antenna_violations > 0} {
  repair_antennas -ratio_margin $antenna_ratio_margin
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
}

# REPORTS
stop_on_unconstrained "after repair"
estimate_parasitics -global_routing
report_clock_tree $out_dir/olbia_fxs_groute_tree.rpt {core_clk apb_clk} {slow fast}
set report $out_dir/olbia_fxs_groute_timing.rpt
foreach corner {slow fast} {
  puts "GROUTE: corner $corner on global routes"
  report_checks -path_delay max -scene $corner -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -scene $corner -format end -group_path_count 3 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
puts "GROUTE: $cells standard cells, taps aside"

# CHECKPOINT
write_db $out_dir/olbia_fxs_groute.odb
