set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl

set in_db $::env(IN_DB)
set patch_file $::env(PATCH)
set chain_list $::env(CHAIN_LIST)
set chain_report $::env(CHAIN_REPORT)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_corner_views
read_db $in_db
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $grt_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]

# FILL OUT
# The final stage fills again once the timing ECO is done.
set fill_count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "ECO: $fill_count fill cells removed"

set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# PATCH FILE
set cell_lines {}
set flop_lines {}
set input_lines {}
set clock_lines {}
set sink_lines {}
set patch [open $patch_file]
foreach line [split [read $patch] "\n"] {
  if {$line eq ""} {
    continue
  }
  set words [split $line " "]
  switch -- [lindex $words 0] {
    cell { lappend cell_lines [lrange $words 1 end] }
    flop { lappend flop_lines [lrange $words 1 end] }
    input { lappend input_lines [lrange $words 1 end] }
    clock { lappend clock_lines [lrange $words 1 end] }
    sink { lappend sink_lines [lrange $words 1 end] }
    default { error "patch line not understood: $line" }
  }
}
close $patch
if {[llength $sink_lines] + [llength $flop_lines] == 0} {
  error "the patch $patch_file changes nothing"
}

# NEW CELLS
# New cells join the region of their unit, as the floorplan put the unit's
# own cells there.
proc unit_region {name} {
  foreach entry $::unit_regions {
    lassign $entry unit pattern
    if {[string match $pattern $name]} {
      return [$::block findRegion unit_$unit]
    }
  }
  return "NULL"
}

proc create_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "$name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set region [unit_region $name]
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  return $inst
}

set new_insts {}
foreach entry $cell_lines {
  lassign $entry name master
  lappend new_insts [create_cell $name $master]
}

# The new flops get the scan twin of their synthesized master.
set new_flops {}
foreach entry $flop_lines {
  lassign $entry name master
  set twin ""
  foreach {pattern prefix} $scan_twins {
    if {[regexp "^${pattern}\$" $master -> vt]} {
      set twin $prefix$vt
    }
  }
  if {$twin eq ""} {
    error "$name: $master has no scan twin"
  }
  set inst [create_cell $name $twin]
  lappend new_insts $inst
  lappend new_flops $inst
}

# NET REFERENCES
# A new cell's input takes the base's net at the driver that the patch
# names. An input port is taken behind its port buffer.
set new_nets [dict create]
set tie_count 0
set tie_high TIEHIx1_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
proc reference_net {words} {
  set kind [lindex $words 0]
  switch -- $kind {
    driver {
      lassign [lrange $words 1 end] name pin
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name in the base"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "$name/$pin drives no net in the base"
      }
      return $net
    }
    port {
      set net [[$::block findBTerm [lindex $words 1]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    constant {
      set master [expr {[lindex $words 1] eq "1" ? $::tie_high : $::tie_low}]
      set tie [create_cell eco_tie_$::tie_count $master]
      set net [odb::dbNet_create $::block eco_tie_net_$::tie_count]
      incr ::tie_count
      [$tie findITerm [expr {[lindex $words 1] eq "1" ? "H" : "L"}]] connect $net
      lappend ::new_insts $tie
      return $net
    }
    new {
      set source [lindex $words 1]
      if {[dict exists $::new_nets $source]} {
        return [dict get $::new_nets $source]
      }
      set cut [string last / $source]
      set name [string range $source 0 [expr {$cut - 1}]]
      set pin [string range $source [expr {$cut + 1}] end]
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "no new cell $name"
      }
      set net [odb::dbNet_create $::block eco_net_[dict size $::new_nets]]
      [$inst findITerm $pin] connect $net
      dict set ::new_nets $source $net
      return $net
    }
  }
  error "net reference not understood: $words"
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

foreach entry $input_lines {
  set inst [$block findInst [lindex $entry 0]]
  set net [reference_net [lrange $entry 2 end]]
  [$inst findITerm [lindex $entry 1]] connect $net
  touch $net
}

# CHANGED REGISTER INPUTS
set old_nets {}
foreach entry $sink_lines {
  lassign $entry name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in the base"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  lappend old_nets [$old getName]
  touch $old
  $iterm disconnect
  set net [reference_net [lrange $entry 2 end]]
  $iterm connect $net
  touch $net
}
puts "ECO: [llength $cell_lines] cells and [llength $new_flops] flops added, [llength $sink_lines] register inputs taken to new logic"

# DEAD LOGIC
# Logic that fed only the old register inputs, repair and hold buffers
# included, now drives nothing and goes.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]
      || ![drives_nothing $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend queue [$input getName]
      touch $input
    }
  }
  lappend removed [$driver getName]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
}
puts "ECO: [llength $removed] cells of the old logic removed"

# FIRST PLACES
# Each new cell starts at the mean of the cells it connects to: the driver of
# each input and the loads of its output. Cells next only to new cells take
# their places in later passes.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set places [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}} {
    set box [$inst getBBox]
    dict set places [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set place_passes 20
for {set pass 0} {$pass < $place_passes} {incr pass} {
  set next [dict create]
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      set name [$other getName]
      if {[dict exists $places $name]} {
        lassign [dict get $places $name] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  dict for {name place} $next {
    dict set places $name $place
  }
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} {
    error "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Every cell of the base is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_places $name] && [dict get $base_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "$moved cells of the base moved in the legalization"
}

set dbu [$block getDefUnits]
set spread 0.0
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  set box [$inst getBBox]
  set shift [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
  set spread [expr {max($spread, $shift)}]
}
puts [format "ECO: new cells legalized at most %.1f um from their first places" $spread]

# CLOCK AND SCAN OF THE NEW FLOPS
# Each new flop goes on the clock leaf, the scan enable net and the chain of
# the nearest flop on an ungated leaf of its clock, and follows that flop in
# its chain, so that no clock buffer is added. The nearest flop is found from
# the legalized place: legalization can take a new cell tens of microns from
# its first place, into its unit's region, and a leaf or enable net chosen
# from the first place would then need a branch that long, over the clock
# and scan enable slew limits.
set chain_of [dict create]
set chains [dict create]
set listing [open $chain_list]
gets $listing
while {[gets $listing line] >= 0} {
  lassign [split $line "\t"] chain position name
  dict lappend chains $chain $name
  dict set chain_of $name $chain
}
close $listing

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaf_root [dict create]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $chain_of [$inst getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_root [$leaf getName]]} {
    dict set leaf_root [$leaf getName] [clock_root $leaf]
  }
  lappend candidates [list $inst [dict get $leaf_root [$leaf getName]]]
}

set scan_report {}
foreach entry $clock_lines {
  lassign $entry name pin kind root
  if {$kind ne "port"} {
    error "$name: a clock from a clock gate is not handled"
  }
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  set nearest ""
  foreach candidate $candidates {
    lassign $candidate inst candidate_root
    if {$candidate_root ne $root || [dict get $chain_of [$inst getName]] == $scan_apb_chain} {
      continue
    }
    lassign [$inst getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "$name: no flop on an ungated leaf of $root"
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$flop findITerm $pin] connect $leaf
  touch $leaf
  set enable [[$nearest findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  touch $enable

  # The flop takes the hop from its neighbour to the next element of the
  # chain, which is the next flop or the scan output gate.
  set chain [dict get $chain_of [$nearest getName]]
  set members [dict get $chains $chain]
  set index [lsearch -exact $members [$nearest getName]]
  if {$index == [llength $members] - 1} {
    set next_iterm [[$block findInst scan_out_gate_$chain] findITerm A]
  } else {
    set next_iterm [[$block findInst [lindex $members [expr {$index + 1}]]] findITerm SI]
  }
  set hop [$next_iterm getNet]
  $next_iterm disconnect
  [$flop findITerm SI] connect $hop
  touch $hop
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block eco_net_[dict size $new_nets]]
    [$flop findITerm QN] connect $output
    dict set new_nets $name/QN $output
  }
  $next_iterm connect $output
  touch $output
  dict set chains $chain [linsert $members [expr {$index + 1}] $name]
  dict set chain_of $name $chain
  lappend scan_report [format "%s on %s and chain %d after %s, %.1f um away" \
    $name [$leaf getName] $chain [$nearest getName] [expr {$nearest_distance / double([$block getDefUnits])}]]
}
foreach line $scan_report {
  puts "ECO: $line"
}

# ROUTE
# Only the nets whose pins changed lose their wires.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set wires 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "ECO: [dict size $touched] nets to route, $wires of them had wires"
global_route -end_incremental -congestion_report_file $out_dir/olbia_fxs_eco_congestion.rpt

detailed_route -output_drc $out_dir/olbia_fxs_eco_drc.rpt \
  -droute_end_iter $drt_end_iterations \
  -verbose 1

set markers 0
if {[file exists $out_dir/olbia_fxs_eco_drc.rpt]} {
  set report [open $out_dir/olbia_fxs_eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}
set antenna_violations [check_antennas -report_file $out_dir/olbia_fxs_eco_antenna.rpt]
puts "ECO: $markers violations left by the router, $antenna_violations antenna violations"

# CHAINS
set out [open $out_dir/olbia_fxs_chains.tsv w]
puts $out "chain\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $out "$chain\t$position\t$name"
    incr position
  }
}
close $out
set in [open $chain_report]
set out [open $out_dir/olbia_fxs_chains.rpt w]
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  if {[string match "#*" $line]} {
    puts $out $line
    continue
  }
  lassign $line chain scan_in scan_out clock length
  set length [llength [dict get $chains $chain]]
  puts $out "$chain $scan_in $scan_out $clock $length"
}
close $in
close $out

# SUMMARY
puts "ECO: [llength $cell_lines] patch cells, [llength $new_flops] flops, $tie_count ties, [llength $removed] cells removed, 0 moved"
set summary [open $out_dir/olbia_fxs_eco.rpt w]
puts $summary "patch_cells [llength $cell_lines]"
puts $summary "new_flops [llength $new_flops]"
puts $summary "tie_cells $tie_count"
puts $summary "register_inputs [llength $sink_lines]"
puts $summary "removed_cells [llength $removed]"
puts $summary "rerouted_nets [dict size $touched]"
puts $summary "router_violations $markers"
puts $summary "antenna_violations $antenna_violations"
foreach line $scan_report {
  puts $summary "scan $line"
}
foreach name $removed {
  puts $summary "removed $name"
}
close $summary

# CHECKPOINT
write_db $out_dir/olbia_fxs_eco.odb
write_def $out_dir/olbia_fxs_eco.def
write_verilog $out_dir/olbia_fxs_eco.v
if {$markers > 0 || $antenna_violations > 0} {
  error "the ECO route left $markers violations and $antenna_violations antenna violations"
}
