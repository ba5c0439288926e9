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
source $rc_script
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $grt_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
# The constraints are read after the extraction, so that each clock's port
# reference is the register nearest the mean arrival on the wires that
# sign-off reads. Chosen before the extraction, the reference of core_clk
# was clocked 23 ps after the mean at the slow corner.
extract_parasitics -for_timing -ext_model_file $extraction_rules
read_sdc $sdc
set_propagated_clock [all_clocks]

# PORT REFERENCES
# Sign-off takes at each corner the register nearest that corner's mean, and
# this stage one register for both corners. The inputs' minimum delays move
# back by the most that sign-off's register is clocked earlier than this
# one, plus an allowance for the difference between the two timers. The
# hold repair keeps the setup margin of the ports, widened by the most that
# sign-off's register is clocked later.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  return [list $early $late]
}

set port_setup_gap 0
dict for {clock patterns} $eco_port_hold_inputs {
  set reference [lindex [at_mean_arrival $clock] end]
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend registers $pin
    }
  }

  set hold_gap 0
  foreach scene {slow fast} {
    set mean [mean_clock_arrival $clock $scene]
    set nearest {}
    foreach pin $registers {
      lassign [clock_arrival $pin $clock $scene] early late
      set off [expr {abs(($early + $late) / 2.0 - $mean)}]
      if {$nearest eq "" || $off < [lindex $nearest 0]} {
        set nearest [list $off $pin $early $late]
      }
    }
    lassign $nearest off pin early late
    lassign [clock_arrival $reference $clock $scene] reference_early reference_late
    set hold_gap [expr {max($hold_gap, $reference_early - $early)}]
    set port_setup_gap [expr {max($port_setup_gap, $late - $reference_late)}]
    puts [format "TIMING ECO: %s %s mean %.1f ps, reference %s at %.1f to %.1f ps, nearest register %s at %.1f to %.1f ps" \
      $clock $scene $mean [get_full_name $reference] $reference_early $reference_late [get_full_name $pin] $early $late]
  }

  set shift [expr {$hold_gap + $eco_port_hold_allowance}]
  set ports [get_ports $patterns]
  set_input_delay -clock $clock -reference_pin $reference -min [expr {-$shift}] $ports
  puts [format "TIMING ECO: %d inputs of %s timed for hold %.1f ps early" [llength $ports] $clock $shift]
}
set hold_setup_margin [expr {$eco_port_setup_margin + $port_setup_gap}]
puts [format "TIMING ECO: hold repair keeps %.1f ps of setup" $hold_setup_margin]

# Worst setup at the slow corner and hold at the fast one from each clock's inputs.
proc report_port_slack {label} {
  dict for {clock patterns} $::eco_port_hold_inputs {
    set line "TIMING ECO: $label, inputs of $clock"
    foreach {delay scene} {max slow min fast} {
      set worst {}
      foreach end [find_timing_paths -from [get_ports $patterns] -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      append line [format " %s %.1f ps at %s" [expr {$delay eq "max" ? "setup" : "hold"}] $worst $scene]
    }
    puts $line
  }
}
report_port_slack "before the repair"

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

# SLEW AND LOAD
# A layout ECO can leave a new driver with a net across the core. The
# routed database's slew and capacitance violations, read with the scan
# enable free as sign-off reads it, are repaired ahead of timing; a
# database without any goes straight to the timing repair.
proc slew_violations {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set_case_analysis 0 [get_ports $::scan_enable_port]
  return [regexp -all {VIOLATED} $text]
}
set over [slew_violations]
puts "TIMING ECO: $over slew and capacitance violations with the scan enable free"
if {$over > 0} {
  repair_design_switching {*}[expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : {}}]
  puts "TIMING ECO: [slew_violations] slew and capacitance violations after their repair, on the wires before it"
}

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin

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
report_port_slack "after the repair"
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/olbia_fxs_timing_eco_hold_after.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $out_dir/olbia_fxs_timing_eco_setup_after.rpt

# CHECKPOINT
write_db $out_dir/olbia_fxs_timing_eco.odb
write_def $out_dir/olbia_fxs_timing_eco.def
if {$markers > 0 || $antenna_violations > 0} {
  error "the ECO route left $markers violations and $antenna_violations antenna violations"
}
