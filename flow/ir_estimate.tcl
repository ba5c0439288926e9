set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# LIMIT AND CORNER
# Both come from the specification's limits, or PROCESS names another corner.
set limits_file [open $::env(LIMITS)]
set limits_text [read $limits_file]
close $limits_file
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} $limits_text -> limit_pct]} {
  error "no ir_drop_pct in $::env(LIMITS)"
}
if {![regexp {\[power\][^\[]*?\ncorner\s*=\s*"(\w+)"} $limits_text -> process]} {
  error "no power corner in $::env(LIMITS)"
}
if {![regexp -line "^macro_mw\\.$macro_master\\s*=\\s*(\[0-9.\]+)\\s*\$" $limits_text -> macro_mw]} {
  error "no macro_mw.$macro_master in $::env(LIMITS)"
}
if {[info exists ::env(PROCESS)]} {
  set process $::env(PROCESS)
}

# LIBERTY OF THE CORNER
# The macros have a typical view only, which serves every corner.
foreach vt $slow_vts {
  foreach group $slow_lib_groups {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
    set found [lsearch -all -inline -not $found *250407*]
    if {[llength $found] != 1} {
      error "$process Liberty for $group $vt: found [llength $found] files"
    }
    read_liberty [lindex $found 0]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
set supply_volts [dict get {SS 0.63 TT 0.70 FF 0.77} $process]

read_db $::env(DB)
set ::clock_tree_built 1

# The technology LEF gives no resistance, so the grid analysis takes the
# platform's layer and via values, as the extraction does.
source $rc_script
extract_parasitics -ext_model_file $extraction_rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# POWER
# No workload activity here: every net switches 0.2 times a cycle. Each
# macro draws its Liberty power and the specification's figure on top, as
# sign-off adds it.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
set macro_extra_watts [expr {$macro_mw / 1000.0}]
set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
if {[llength $macros] == 0} {
  error "no $macro_master instance"
}
set corner [sta::cmd_corner]
set total_watts [lindex [sta::design_power $corner] 3]
foreach macro $macros {
  set macro_watts [expr {[lindex [sta::instance_power $macro $corner] 3] + $macro_extra_watts}]
  set_pdnsim_inst_power -inst [get_full_name $macro] -power $macro_watts
  set total_watts [expr {$total_watts + $macro_extra_watts}]
}
report_power
puts [format "INFO power at %s: %.1f mW, each of %d macros %.1f mW" $process [expr {1000.0 * $total_watts}] [llength $macros] [expr {1000.0 * $macro_watts}]]

# FEED POINTS
# The sign-off table's crossings of the top's M8 straps with our M7 straps.
# A point that lies on no M7 strap of its net fails, since the table is then
# older than the grid.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set m7 [[[ord::get_db] getTech] findLayer M7]
set table [open $::env(SOURCES)]
set table_text [read $table]
close $table
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macro_names [$inst getName]
  }
}
set result {}
foreach net_name [list $supply_net $ground_net] {
  if {![regexp "sources\\.$net_name = \\\[\n(.*?)\n\\\]" $table_text -> body]} {
    error "no sources.$net_name in $::env(SOURCES)"
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set volts [expr {$net_name eq $supply_net ? $supply_volts : 0.0}]
  set vsrc_file $out_dir/$net_name.vsrc
  set vsrc [open $vsrc_file w]
  set count 0
  foreach line [split $body \n] {
    if {![regexp {^\s*\["M7",\s*([-0-9.]+),\s*([-0-9.]+)\],?\s*$} $line -> x y]} {
      error "unread line in sources.$net_name: $line"
    }
    set on_strap 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      error "feed point $x $y of $net_name is on none of its M7 straps"
    }
    puts $vsrc "$x, $y, 0.5, $volts"
    incr count
  }
  close $vsrc
  if {$count == 0} {
    error "no feed point for $net_name"
  }

  # DROP
  # The worst pin is read from the voltage file, not from the report.
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set voltage_file $out_dir/$net_name.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -vsrc $vsrc_file -voltage_file $voltage_file
  set csv [open $voltage_file]
  gets $csv header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "unexpected header in $voltage_file: $header"
  }
  set worst -1.0
  set worst_macro -1.0
  set pins 0
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      error "unread line in $voltage_file: $line"
    }
    lassign $fields instance terminal layer x y voltage
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list $instance $x $y]
    }
    if {$instance in $macro_names && $drop > $worst_macro} {
      set worst_macro $drop
      set worst_macro_at $instance
    }
    incr pins
  }
  close $csv
  if {$pins == 0} {
    error "no pin in $voltage_file"
  }
  if {$worst_macro < 0.0} {
    error "no $macro_master pin in $voltage_file"
  }
  puts [format "INFO %s drop at the worst macro: %.2f%% (%.2f mV) at %s" \
    $net_name [expr {100.0 * $worst_macro / $supply_volts}] [expr {1000.0 * $worst_macro}] $worst_macro_at]
  set pct [expr {100.0 * $worst / $supply_volts}]
  set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  lappend result $verdict
  puts [format "%s %s static IR drop at %s: %.2f%% (%.2f mV of %.2f V, limit %.2f%%) at %s (%s, %s), %d feed points, %d pins" \
    $verdict $net_name $process $pct [expr {1000.0 * $worst}] $supply_volts $limit_pct {*}$worst_at $count $pins]
}

if {"FAIL" in $result} {
  error "static IR drop over [format %.2f $limit_pct]% at $process"
}
