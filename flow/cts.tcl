set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl
source $flow_dir/clock_report.tcl

set in_db $::env(IN_DB)
set sdc $::env(SDC)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_corner_views
read_db $in_db
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_layer_adjustment

# The platform prices clock wires at about two and a half times the
# resistance of the M5 that the trunks take.
set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net for the build
# and join the register tree after it.
set macro_clock_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin is on no net"
    }
    lappend macro_clock_iterms $iterm
    $iterm disconnect
  }
}
puts "CTS: [llength $macro_clock_iterms] macro clock pins taken off $cts_macro_clock"

# TREES
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew

# MACRO CLOCK BUFFERS
# A macro's two clock pins take 50 fF, three times a leaf of registers. Hung
# on the nearest ungated leaf, 40 to 60 um away, they slowed that leaf and
# came about 115 ps after the mean. Each macro gets its own buffer at its pin
# edge instead. The buffer's input goes to the net, among the nearest
# ungated leaf's feed and the nets above it, that brings the macro nearest
# to its bank's store registers at the fast corner, which launch into it.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::cts_macro_clock} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_arrival {pins corner clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set found [clock_arrival $pin $corner $clock]
    if {[llength $found] == 2} {
      set sum [expr {$sum + ([lindex $found 0] + [lindex $found 1]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no $clock arrival at [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $cts_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match SDF* [$master getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0 && [ungated $inst]} {
    lappend leaf_buffers $inst
  }
}
if {[llength $leaf_buffers] == 0} {
  error "no leaf of the $cts_macro_clock tree found"
}

set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom_dbu [[$block getCoreArea] yMin]
set macro_index 0
set macro_pins_by_inst [dict create]
foreach iterm $macro_clock_iterms {
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
}
dict for {macro_name iterms} $macro_pins_by_inst {
  set macro [$block findInst $macro_name]
  set prefix [string range $macro_name 0 end-[string length $bank_macro_suffix]]
  set store_pins {}
  foreach inst [$block getInsts] {
    if {[string first $prefix.store_ [$inst getName]] == 0 && [string match SDF* [[$inst getMaster] getName]]} {
      lappend store_pins [get_pins [$inst getName]/CLK]
    }
  }
  set target [mean_arrival $store_pins fast $cts_macro_clock]

  lassign [iterm_centre [lindex $iterms 0]] x y
  set best ""
  set best_distance 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_index]
  set net [odb::dbNet_create $block clknet_macro_$macro_index]
  incr macro_index
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set macro_box [$macro getBBox]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - 2 * [$macro_buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + [$macro_buffer_master getWidth]}]
  }
  set buffer_y [expr {$core_bottom_dbu + (($y - $core_bottom_dbu) / $row_height) * $row_height}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED

  # feeds from the leaf's own upward, until the macro comes before its target
  set macro_pin [get_pins $macro_name/[[[lindex $iterms 0] getMTerm] getName]]
  set feed [[$best findITerm A] getNet]
  set chosen ""
  set chosen_error 0
  set chosen_arrival 0
  set input [$buffer findITerm A]
  while {$feed ne ""} {
    $input connect $feed
    estimate_parasitics -placement
    set arrival [mean_arrival [list $macro_pin] fast $cts_macro_clock]
    $input disconnect
    if {$chosen eq "" || abs($arrival - $target) < $chosen_error} {
      set chosen $feed
      set chosen_error [expr {abs($arrival - $target)}]
      set chosen_arrival $arrival
    }
    if {$arrival < $target || [llength [$feed getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set feed [expr {$driver eq "" ? "" : [[$driver findITerm A] getNet]}]
  }
  $input connect $chosen
  set_dont_touch [list [get_cells [$buffer getName]] [get_nets [$net getName]]]
  puts [format "CTS: %s on %s from %s, %.1f ps at the fast corner against %.1f ps of its store registers" \
    $macro_name [$buffer getName] [$chosen getName] $chosen_arrival $target]
}
detailed_placement

# PORT BUDGETS
# The constraints are read again, now against the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_tree $out_dir/olbia_fxs_cts_tree_before_repair.rpt {core_clk apb_clk} {slow fast}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CHAIN ORDER BY CLOCK TREE
# The chains keep the flops that the stitching gave them, but each is ordered
# again along the tree now built. Leaves are ranked in a depth-first walk of
# the tree, later branches first, and a chain takes its leaves in that rank,
# each leaf's flops in serpentine bands. Most hops then stay within a leaf or
# pass to a sibling, whose common clock path cancels the derates; location
# order crossed leaves of distant branches on almost every hop.
set chain_order [dict create]
set listing [open $::env(CHAIN_LIST)]
gets $listing
while {[gets $listing line] >= 0} {
  lassign [split $line "\t"] chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "chain $chain: no instance $name"
  }
  dict lappend chain_order $chain $inst
}
close $listing

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A branch that passes no rising edge in the timer goes last.
proc branch_arrival {pin clock} {
  set found [clock_arrival [get_pins $pin] fast $clock]
  if {[llength $found] != 2} {
    return -1.0
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

set leaf_rank [dict create]
set next_rank 0
proc rank_leaves {net clock} {
  set sinks 0
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "CLK"} {
      incr sinks
    } elseif {([string match BUF* $master] || [string match INV* $master]) && $pin eq "A"} {
      set output [$inst findITerm Y]
      lappend children [list [branch_arrival [$inst getName]/Y $clock] [$output getNet]]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [$inst findITerm GCLK]
      lappend children [list [branch_arrival [$inst getName]/GCLK $clock] [$output getNet]]
    }
  }
  if {$sinks > 0} {
    dict set ::leaf_rank [$net getName] $::next_rank
    incr ::next_rank
  }
  foreach child [lsort -real -decreasing -index 0 $children] {
    set child_net [lindex $child 1]
    if {$child_net ne "NULL"} {
      rank_leaves $child_net $clock
    }
  }
}
foreach clock [list $scan_core_clock $scan_apb_clock] {
  rank_leaves [[$block findBTerm $clock] getNet] $clock
}
puts "CTS: [dict size $leaf_rank] register leaves ranked"

set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
proc serpentine {units upward} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int(floor(($y - $::core_bottom) / $::scan_band_height))}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

lassign $sync_stage_names first_stage second_stage
set new_listing [open $out_dir/olbia_fxs_chains.tsv w]
puts $new_listing "chain\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chain_order]] {
  set clock [expr {$chain == $scan_apb_chain ? $scan_apb_clock : $scan_core_clock}]
  set old [dict get $chain_order $chain]

  # units: single flops, or a synchronizer's two stages in their order
  set leaves [dict create]
  for {set i 0} {$i < [llength $old]} {incr i} {
    set inst [lindex $old $i]
    set members [list $inst]
    if {[string match $sync_instances [$inst getName]] && [string match "*.${first_stage}*" [$inst getName]]} {
      incr i
      lappend members [lindex $old $i]
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $leaf_rank $leaf]} {
      error "[$inst getName] is on $leaf, no leaf of the $clock tree"
    }
    lassign [$inst getLocation] x y
    dict lappend leaves [dict get $leaf_rank $leaf] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
  }

  set order {}
  set upward 1
  foreach rank [lsort -integer [dict keys $leaves]] {
    foreach unit [serpentine [dict get $leaves $rank] $upward] {
      lappend order {*}[lindex $unit 2]
    }
    set upward [expr {!$upward}]
  }

  # The head keeps the net that fed the first flop, buffers from the port
  # included. The tail is the first input of the scan output gate, whatever
  # lies between the old last flop and that pin: a repair buffer there can
  # also drive the flop's functional loads, which must stay on the old flop.
  set net [[[lindex $old 0] findITerm SI] getNet]
  foreach inst $order {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set tail [[$block findBTerm scan_out\[$chain\]] getNet]
  set tail_pin ""
  while {$tail_pin eq ""} {
    set driver [driver_of $tail]
    if {$driver eq ""} {
      error "chain $chain: no scan output gate behind scan_out\[$chain\]"
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "scan_out_gate_$chain"} {
      set tail_pin [$inst findITerm A]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set tail [[$inst findITerm A] getNet]
    } else {
      error "chain $chain: [$inst getName] stands between the scan output gate and scan_out\[$chain\]"
    }
  }
  $tail_pin disconnect
  $tail_pin connect $net

  set position 0
  foreach inst $order {
    puts $new_listing "$chain\t$position\t[$inst getName]"
    incr position
  }
  puts "CTS: chain $chain on $clock, $position flops on [dict size $leaves] leaves"
}
close $new_listing

# Buffers that fed only the old hops now drive nothing.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "CTS: $removed buffers of the old hops removed"
estimate_parasitics -placement

# TIMING REPAIR
repair_design_switching {*}[expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : {}}]
repair_timing -setup -setup_margin $cts_setup_margin
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $cts_hold_margin
puts "CTS: functional hold repair added [expr {[llength [$block getInsts]] - $before}] cells"

# SHIFT HOLD
# The functional constraints hold the scan enable low, so the chain hops are
# not timed. For their hold repair the scan flops alone see the enable high:
# held at the port, it would also stop the clock gates' edges in the timer and
# leave the gated registers untimed.
unset_case_analysis [get_ports $scan_enable_port]
set scan_enable_pins {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_enable_pins [get_pins [$inst getName]/SE]
  }
}
set_case_analysis 1 $scan_enable_pins
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $cts_hold_margin
puts "CTS: shift hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
unset_case_analysis $scan_enable_pins
set_case_analysis 0 [get_ports $scan_enable_port]

detailed_placement
check_placement
global_connect
check_power_grid -net $supply_net
check_power_grid -net $ground_net

# REPORTS
estimate_parasitics -placement
report_clock_tree $out_dir/olbia_fxs_cts_tree.rpt {core_clk apb_clk} {slow fast}
set report $out_dir/olbia_fxs_cts_timing.rpt
foreach corner {slow fast} {
  puts "CTS: corner $corner"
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
report_clock_latency >> $report
report_clock_skew >> $report
report_design_area
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
puts "CTS: $cells standard cells, taps aside"

# CHECKPOINT
write_db $out_dir/olbia_fxs_cts.odb
write_def $out_dir/olbia_fxs_cts.def
write_verilog $out_dir/olbia_fxs_cts.v
