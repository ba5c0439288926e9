set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corner_views.tcl
source $flow_dir/clock_report.tcl

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# BOUNDS AT THE SLOW CORNER
# clock, largest mean insertion delay, largest spread of the registers,
# largest distance of a macro clock pin from the registers' mean (ps)
set bounds {
  {core_clk 450 150 150}
  {apb_clk  400 150 150}
}

read_db $::env(DB)
read_one_corner slow
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner slow $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  source $rc_script
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "INFO [file tail $::env(DB)], parasitics $parasitics"
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_clock_tree $out_dir/clock_tree_slow.rpt [lmap bound $bounds {lindex $bound 0}] slow

# VERDICT
set failures 0
proc result {item ok detail} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

set in [open $out_dir/clock_tree_slow.rpt]
set lines [split [read $in] \n]
close $in
foreach bound $bounds {
  lassign $bound clock insertion_limit skew_limit macro_limit
  set row [lsearch -inline -regexp $lines "^slow $clock "]
  if {[llength $row] != 8 || [lindex $row 2] == 0} {
    result "$clock insertion delay" 0 "no register arrivals"
    result "$clock skew" 0 "no register arrivals"
    continue
  }
  lassign $row corner name sinks mean earliest latest skew
  result "$clock insertion delay" [expr {$mean <= $insertion_limit}] \
    "mean $mean ps over $sinks registers (earliest $earliest, latest $latest), limit $insertion_limit ps"
  result "$clock skew" [expr {$skew <= $skew_limit}] "$skew ps, limit $skew_limit ps"

  # macro lines follow their clock's line
  set start [lsearch -regexp $lines "^slow $clock "]
  set offsets {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {![regexp {^\s+macro (\S+) \S+ \(([-+0-9.]+) from the mean\)} $line -> pin offset]} {
      break
    }
    lappend offsets [list $pin $offset]
  }
  if {[llength $offsets]} {
    set worst [lindex [lsort -real -decreasing -index 1 [lmap entry $offsets {list [lindex $entry 0] [expr {abs([lindex $entry 1])}]}]] 0]
    result "$clock macro clock pins" [expr {[lindex $worst 1] <= $macro_limit}] \
      "[llength $offsets] pins, farthest [lindex $worst 0] at [format %.1f [lindex $worst 1]] ps from the mean, limit $macro_limit ps"
  }
}

puts [format "CLOCK TREE CHECK %s: %d failed" [expr {$failures ? "FAIL" : "PASS"}] $failures]
exit [expr {$failures ? 1 : 0}]
