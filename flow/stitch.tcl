set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl

set in_db $::env(IN_DB)
set sdc $::env(SDC)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_slow_views
read_db $in_db
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK OF EACH FLOP
# The clock pin is traced back through buffers, inverters and clock gates to
# the port that drives it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    incr seen
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SCAN FLOPS
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match SDF* [$master getName]]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    error "[$inst getName] has no scan enable"
  }
  lappend flops $inst
}

# Both stages of a synchronizer go into the chain together, first stage
# ahead, so that no chain ends on a first stage and its output reaches only
# its own second stage.
proc register_base {name} {
  set cut [string first {$} $name]
  return [expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}]
}

lassign $sync_stage_names first_stage second_stage
foreach inst $flops {
  set by_base([register_base [$inst getName]]) $inst
}
set second_stages {}
set pair_of [dict create]
foreach inst $flops {
  set base [register_base [$inst getName]]
  if {![string match $sync_instances $base] || ![string match "*.${first_stage}*" $base]} {
    continue
  }
  set partner [regsub "\\.${first_stage}" $base ".${second_stage}"]
  if {![info exists by_base($partner)]} {
    error "synchronizer stage $base has no second stage $partner among the scan flops"
  }
  dict set pair_of [$inst getName] $by_base($partner)
  lappend second_stages [$by_base($partner) getName]
}

# Units are single flops or synchronizer pairs, each at its first flop's place.
set units(core) {}
set units(apb) {}
set unclocked {}
foreach inst $flops {
  if {[$inst getName] in $second_stages} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq $scan_core_clock} {
    set domain core
  } elseif {$port eq $scan_apb_clock} {
    set domain apb
  } else {
    lappend unclocked [$inst getName]
    continue
  }
  set members [list $inst]
  if {[dict exists $pair_of [$inst getName]]} {
    lappend members [dict get $pair_of [$inst getName]]
  }
  lassign [$inst getLocation] x y
  lappend units($domain) [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] scan flops on no known clock, such as [lrange $unclocked 0 4]"
}

# ORDER BY LOCATION
# Each chain takes a strip of the core. It runs up the west half of its strip
# and down the east half in bands, west to east and back in turn, so that it
# starts and ends at the south edge next to the scan pins.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

proc unit_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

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

proc order_strip {units} {
  set units [lsort -real -index 0 $units]
  set half [expr {[llength $units] / 2}]
  return [concat \
    [serpentine [lrange $units 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $units $half end] 0]]
}

# Strips cut the core flops, sorted west to east, into equal counts.
set core_units [lsort -real -index 0 $units(core)]
set core_flop_count [unit_count $core_units]
set core_chains [llength $scan_core_chains]
set strips {}
set strip {}
set taken 0
set boundary_index 1
foreach unit $core_units {
  lappend strip $unit
  incr taken [llength [lindex $unit 2]]
  if {$boundary_index < $core_chains && $taken >= round(double($boundary_index) * $core_flop_count / $core_chains)} {
    lappend strips $strip
    set strip {}
    incr boundary_index
  }
}
lappend strips $strip

# Strips are handed to the chains in the order of their scan inputs along
# the south edge.
proc pin_x {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  error "port $name is not placed"
}

# The core point nearest a port's pin, for a cell that belongs beside it.
proc pin_location {name} {
  set bterm [$::block findBTerm $name]
  set core [$::block getCoreArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
      return [list $x $y]
    }
  }
  error "port $name is not placed"
}

set by_pin [lsort -integer -index 1 [lmap chain $scan_core_chains {list $chain [pin_x scan_in\[$chain\]]}]]
set chain_units [dict create]
foreach entry $by_pin strip $strips {
  dict set chain_units [lindex $entry 0] [order_strip $strip]
}
dict set chain_units $scan_apb_chain [order_strip $units(apb)]

# STITCH
# Each scan input takes the previous flop's QN. The last QN reaches the scan
# output, in place of the tie cell that held it, through an AND with the scan
# enable, so that the output stays low in functional mode as it did before
# the chains were stitched.
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set report [open $out_dir/olbia_fxs_chains.rpt w]
puts $report "# chain scan_in scan_out clock flops"
set listing [open $out_dir/olbia_fxs_chains.tsv w]
puts $listing "chain\tposition\tinstance"
set removed_ties 0
set gate_master [[ord::get_db] findMaster $scan_out_gate]
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
foreach chain [lsort -integer [dict keys $chain_units]] {
  set input_port [$block findBTerm scan_in\[$chain\]]
  set output_port [$block findBTerm scan_out\[$chain\]]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $input_port connect $net
  }
  set position 0
  foreach unit [dict get $chain_units $chain] {
    foreach inst [lindex $unit 2] {
      reconnect [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
      puts $listing "$chain\t$position\t[$inst getName]"
      incr position
    }
  }

  set tie_net [$output_port getNet]
  $output_port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set tie [driver_of $tie_net]
    if {$tie ne "" && [llength [$tie_net getITerms]] == 1 && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
      incr removed_ties
    }
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable_net
  set gate_net [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gate_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gate_net
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  [$buffer findITerm Y] connect $port_net
  $output_port connect $port_net
  foreach cell [list $gate $buffer] {
    $cell setLocation {*}[pin_location scan_out\[$chain\]]
    $cell setPlacementStatus PLACED
  }

  set clock [expr {$chain == $scan_apb_chain ? $scan_apb_clock : $scan_core_clock}]
  puts $report "$chain scan_in\[$chain\] scan_out\[$chain\] $clock $position"
  puts "STITCH: chain $chain on $clock, $position flops"
}
close $report
close $listing
puts "STITCH: [llength $flops] scan flops in [dict size $chain_units] chains, [llength $second_stages] synchronizer pairs, $removed_ties ties removed"

# PORT BUFFERS
# Every port that switches meets a buffer of its own beside its pin, the
# scan ports included, which exist only from the stitching on. The port
# buffering passes by the scan enable and the gated scan outputs, which are
# constant in functional mode, so those get their buffers by name.
buffer_ports -inputs -outputs
lassign [pin_location $scan_enable_port] x y
insert_buffer -net [$scan_enable_net getName] -buffer_cell $scan_enable_buffer \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name scan_enable_port_buffer -net_name scan_enable_buffered
set port_loads [[[$block findBTerm $scan_enable_port] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "$scan_enable_port meets [llength $port_loads] pins, not its buffer alone"
}
set scan_enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]

# The timing repair after the tree took the buffer off core_rst_n and drove
# its loads from the port again, so the nets from the pins to their buffers
# are kept as they are. The clocks' nets belong to the tree, and the
# supplies to the global connections.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"
      && [$bterm getName] ni [list $scan_core_clock $scan_apb_clock]} {
    $net setDoNotTouch 1
  }
}

# REPAIR AND LEGALIZATION
# The hops at strip ends and the wires to the scan pins are long, and the
# scan enable tree takes its loads again.
estimate_parasitics -placement
set repair_args [expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : {}}]
repair_design_switching {*}$repair_args
detailed_placement
check_placement
global_connect

# SCAN ENABLE TREE
set enable_loads [llength [$scan_enable_net getITerms]]
puts "STITCH: $scan_enable_port drives $enable_loads pins behind its port buffer"
if {$enable_loads > $scan_enable_fanout} {
  error "$scan_enable_port has $enable_loads loads behind its port buffer, no buffer tree"
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# CHECKPOINT
write_db $out_dir/olbia_fxs_stitched.odb
write_def $out_dir/olbia_fxs_stitched.def
write_verilog $out_dir/olbia_fxs_stitched.v
