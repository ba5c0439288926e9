set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
  source $::env(SETTINGS_OVERRIDE)
}
source $flow_dir/views.tcl

set start_def $::env(START_DEF)
set placed_def $::env(DEF)

set failures 0
proc result {item ok detail} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

# TARGETS OF THE SPECIFICATION
set target_utilization 0.47
set utilization_tolerance 0.005
# The outline fixed at freeze (die area goal of the limits). A later netlist
# must fit it and leave room for the queue crossbar's wiring, the top's M7
# tracks and the ECO room: at most 55% (plan, Outline; design review R40).
set locked_die {263.142 187.920}
set utilization_ceiling 0.55
set target_aspect 1.4
set aspect_tolerance 0.01
set target_signal_layers M2-M7
set target_top_layer M7
set target_m7_share [expr {1.0 / 3.0}]
set m7_share_tolerance 0.01
set allowed_orientations {R0 MY}
# interface, port patterns, edge, least and largest share of the edge
set target_sides {
  {client     {cl_*}                                   left   0.0 1.0}
  {PCS        {pcs_*}                                  right  0.0 1.0}
  {APB        {apb_p*}                                 bottom 0.0 0.5}
  {management {mgmt_*}                                 bottom 0.5 1.0}
  {clocks     {core_clk apb_clk core_rst_n apb_rst_n}  bottom 0.4 0.6}
  {scan       {scan_*}                                 bottom 0.0 1.0}
}

# SETTINGS
result "settings utilization" [expr {abs($core_utilization - $target_utilization) < 1e-9}] \
  "core_utilization $core_utilization, specification $target_utilization"
result "settings aspect" [expr {abs($die_aspect - $target_aspect) < 1e-9}] \
  "die_aspect $die_aspect, specification $target_aspect"
result "settings routing layers" \
  [expr {$signal_layers eq $target_signal_layers && $top_routing_layer eq $target_top_layer}] \
  "signal $signal_layers, top $top_routing_layer"
result "settings M7 reservation" [expr {abs($m7_reserved_share - $target_m7_share) < 1e-9}] \
  "share $m7_reserved_share"
set bad_orientations {}
foreach orientation $macro_orientations {
  if {$orientation ni $allowed_orientations} {
    lappend bad_orientations $orientation
  }
}
result "settings macro orientation" \
  [expr {[llength $bad_orientations] == 0 && $macro_orientations eq {MY R0}}] \
  "pair $macro_orientations (west MY and east R0, pins facing)"
foreach target $target_sides {
  lassign $target interface patterns edge least largest
  set found {}
  foreach entry $pin_sides {
    if {[lindex $entry 0] eq $patterns} {
      set found $entry
    }
  }
  set ok [expr {[llength $found] == 4 && [lindex $found 1] eq $edge
                && [lindex $found 2] >= $least && [lindex $found 3] <= $largest}]
  result "settings pin side $interface" $ok "[expr {$found eq {} ? {none} : [lrange $found 1 3]}], specification $edge $least to $largest"
}

read_physical_views

# START OF PLACEMENT
read_def $start_def
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$cell_area / $core_area}]
if {[llength $frozen_core] == 0} {
  set fits [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}]
  set bound [format "%.1f %% +- %.1f" [expr {100.0 * $target_utilization}] [expr {100.0 * $utilization_tolerance}]]
} else {
  set fits [expr {$utilization >= $target_utilization - $utilization_tolerance && $utilization <= $utilization_ceiling}]
  set bound [format "%.1f %% to %.1f %% in the fixed outline" [expr {100.0 * ($target_utilization - $utilization_tolerance)}] [expr {100.0 * $utilization_ceiling}]]
}
result "utilization" $fits \
  [format "%.2f %% of a %.1f um2 core by the scan netlist and macros (%s), bound %s" [expr {100.0 * $utilization}] $core_area [file tail $start_def] $bound]

set aspect [expr {double([$die dx]) / [$die dy]}]
result "outline" [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
  [format "die %.3f x %.3f um, %.3f to 1" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]

odb::dbChip_destroy [[ord::get_db] getChip]

# PLACED DESIGN
read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "INFO placed design: [file tail $placed_def], [llength [$block getInsts]] instances"

# LOCKED OUTLINE
set die_um [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set same 1
foreach got $die_um want $locked_die {
  if {abs($got - $want) > 0.0005} {
    set same 0
  }
}
result "locked outline" $same [format "die %.3f x %.3f um, locked %.3f x %.3f um" {*}$die_um {*}$locked_die]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni $allowed_orientations} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
result "macro orientation" [expr {[llength $macros] == 8 && [llength $bad] == 0}] \
  "[llength $macros] macros, [expr {[llength $bad] ? "not upright: $bad" : "all R0 or MY"}]"

set rows(north) {}
set rows(south) {}
set loose {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} {
    lappend rows(north) $inst
  } elseif {[$box yMin] == [$core yMin]} {
    lappend rows(south) $inst
  } else {
    lappend loose [$inst getName]
  }
}
set facing 1
foreach row {north south} {
  set rows($row) [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rows($row)]
  set order [lmap inst $rows($row) {$inst getOrient}]
  if {$order ne {MY R0 MY R0}} {
    set facing 0
  }
}
result "macro rows" [expr {[llength $rows(north)] == 4 && [llength $rows(south)] == 4 && [llength $loose] == 0 && $facing}] \
  "north [llength $rows(north)], south [llength $rows(south)], off the core edges [llength $loose], facing pairs MY R0 in each row: [expr {$facing ? yes : no}]"

# Rows under 14 um beside a macro get no taps, so a channel's rows must be wider.
set least_rows 14.0
set narrow {}
set widths {}
foreach row {north south} {
  foreach {west east} $rows($row) {
    if {$west eq "" || $east eq ""} {
      continue
    }
    set rows_width [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu) - 2.0 * [lindex $macro_row_halo 0]}]
    lappend widths [format %.2f $rows_width]
    if {$rows_width < $least_rows} {
      lappend narrow [format %.2f $rows_width]
    }
  }
}
result "macro channels" [expr {[llength $narrow] == 0 && [llength $widths] == 4}] \
  "rows across each channel [join $widths {, }] um, at least $least_rows"

# KEEP-OUTS
set halo_x [expr {round([lindex $macro_row_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_row_halo 1] * $dbu)}]
set crossing 0
foreach row_db [$block getRows] {
  set row_box [$row_db getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo_x && [$row_box xMin] < [$box xMax] + $halo_x
        && [$row_box yMax] > [$box yMin] - $halo_y && [$row_box yMin] < [$box yMax] + $halo_y} {
      incr crossing
    }
  }
}
result "macro halo" [expr {$crossing == 0}] "$crossing rows within [lindex $macro_row_halo 0] x [lindex $macro_row_halo 1] um of a macro"

set strips 0
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $macro_pin_strip_density
        && [$area yMin] == [$box yMin] && [$area yMax] == [$box yMax]
        && abs(([$area xMin] + [$area xMax]) / 2 - $pin_x) < 10 * $dbu} {
      incr strips
      break
    }
  }
}
# The final stage removes these blockages before the fill, so a filled design
# is judged on its placed database only.
set fill_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_cells
  }
}
if {$fill_cells > 0} {
  puts "INFO hold buffer room: not judged on a filled design, whose pin edge blockages are removed for the fill; the placed design is judged"
} else {
  result "hold buffer room" [expr {$strips == [llength $macros]}] \
    "$strips of [llength $macros] macro pin edges have a blockage at $macro_pin_strip_density % or less"
}

# Density of the 10 um bins in which the unit's cells take at least a quarter
# of the placed area. Fill and decap cells of a routed design do not count.
proc density_around {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set bin [expr {10 * $dbu}]
  set count 0
  array set used {}
  array set own {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set cell [$inst getBBox]
    set key "[expr {([$cell xMin] + [$cell xMax]) / 2 / $bin}],[expr {([$cell yMin] + [$cell yMax]) / 2 / $bin}]"
    set area [expr {double([$cell getDX]) * [$cell getDY]}]
    set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
    if {[string match $pattern [$inst getName]]} {
      set own($key) [expr {[info exists own($key)] ? $own($key) + $area : $area}]
      incr count
    }
  }
  set bins 0
  set taken 0.0
  foreach key [array names own] {
    if {$own($key) >= 0.25 * $used($key)} {
      incr bins
      set taken [expr {$taken + $used($key)}]
    }
  }
  if {$bins == 0} {
    return [list $count 0 0]
  }
  return [list $count $bins [expr {$taken / ($bins * double($bin) * $bin)}]]
}
foreach pattern $eco_cells {
  lassign [density_around $pattern] count bins density
  result "ECO room $pattern" [expr {$count > 0 && $bins > 0 && $density <= $eco_density_limit}] \
    [format "%d cells, %.1f %% of their %d bins taken, limit %.0f %%" $count [expr {100.0 * $density}] $bins [expr {100.0 * $eco_density_limit}]]
}

# PINS
foreach target $target_sides {
  lassign $target interface patterns edge least largest
  set total 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr total
    set box [$bterm getBBox]
    switch $edge {
      left   {set on [expr {[$box xMin] == [$die xMin]}]; set share [expr {double([$box yMin] - [$die yMin]) / [$die dy]}]}
      right  {set on [expr {[$box xMax] == [$die xMax]}]; set share [expr {double([$box yMin] - [$die yMin]) / [$die dy]}]}
      bottom {set on [expr {[$box yMin] == [$die yMin]}]; set share [expr {double([$box xMin] - [$die xMin]) / [$die dx]}]}
      top    {set on [expr {[$box yMax] == [$die yMax]}]; set share [expr {double([$box xMin] - [$die xMin]) / [$die dx]}]}
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || !$on || $share < $least || $share > $largest} {
      lappend wrong $name
    }
  }
  result "pin side $interface" [expr {$total > 0 && [llength $wrong] == 0}] \
    "$total pins, $edge edge from $least to $largest: [expr {[llength $wrong] ? "[llength $wrong] elsewhere, such as [lrange $wrong 0 3]" : "all there"}]"
}

# ROUTING LAYERS
# A routed wire is read from its encoding: the layers that it uses, and
# where it runs on M7 or lands there by a via (x from and to, in DEF units).
# The router's patches are left out, since each lies at a via already seen.
proc decode_wire {wire} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  set spans {}
  set layer NULL
  set previous {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set x [lindex [$decoder getPoint] 0]
      if {$layer eq $m7} {
        lappend spans [list [expr {$previous eq "" ? $x : min($x, $previous)}] [expr {$previous eq "" ? $x : max($x, $previous)}]]
      }
      set previous $x
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$previous ne "" && ([$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7)} {
        lappend spans [list $previous $previous]
      }
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {$layer ne "NULL" && $layer ni $layers} {
      lappend layers $layer
    }
  }
  $decoder -delete
  return [list $layers $spans]
}

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set bottom_level [[$tech findLayer [lindex [split $target_signal_layers -] 0]] getRoutingLevel]
set high {}
array set m7_spans {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$level > $top_level || (!$supply && $level < $bottom_level)} {
        lappend high "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lassign [decode_wire $wire] layers spans
    foreach layer $layers {
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
    if {[llength $spans]} {
      set m7_spans([$net getName]) $spans
    }
  }
}
result "routing layers" [expr {[llength $high] == 0}] \
  "pins and wires from $target_signal_layers: [expr {[llength $high] ? "outside it: [lrange $high 0 3]" : "none outside"}]"

# M7 RESERVATION
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved 0
foreach x $tracks {
  foreach band $bands {
    if {$x >= [lindex $band 0] && $x <= [lindex $band 1]} {
      incr reserved
      break
    }
  }
}
set share [expr {[llength $tracks] ? double($reserved) / [llength $tracks] : 0}]
set even 1
set full 1
for {set i 0} {$i < [llength $bands]} {incr i} {
  lassign [lindex $bands $i] x1 x2 y1 y2
  if {$y1 > [$die yMin] || $y2 < [$die yMax]} {
    set full 0
  }
  if {$i > 0} {
    lassign [lindex $bands 0] first_x1 first_x2
    lassign [lindex $bands 1] second_x1
    if {($x2 - $x1) != ($first_x2 - $first_x1) || ($x1 - [lindex $bands [expr {$i - 1}] 0]) != ($second_x1 - $first_x1)} {
      set even 0
    }
  }
}
set pitch [expr {[llength $bands] > 1 ? [lindex $bands 1 0] - [lindex $bands 0 0] : [$die dx]}]
set spread [expr {[llength $bands] > 1 && [lindex $bands 0 0] - [$die xMin] < $pitch && [$die xMax] - [lindex $bands end 1] < $pitch}]
set covered 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      foreach band $bands {
        if {[$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1]} {
          incr covered
        }
      }
    }
  }
}
result "M7 reservation" \
  [expr {abs($share - $target_m7_share) <= $m7_share_tolerance && $even && $full && $spread && $covered == 0}] \
  [format "%d of %d tracks (%.2f %%) in %d bands, even %s, full height %s, across the block %s, supply wires in them %d" \
    $reserved [llength $tracks] [expr {100.0 * $share}] [llength $bands] \
    [expr {$even ? yes : no}] [expr {$full ? yes : no}] [expr {$spread ? yes : no}] $covered]

# Routed signal wires and vias must keep out of the bands too. A placed
# design has none, so this counts only once the design is routed.
set intruders 0
set examples {}
foreach name [array names m7_spans] {
  foreach span $m7_spans($name) {
    foreach band $bands {
      if {[lindex $span 1] >= [lindex $band 0] && [lindex $span 0] <= [lindex $band 1]} {
        incr intruders
        if {[llength $examples] < 4 && $name ni $examples} {
          lappend examples $name
        }
        break
      }
    }
  }
}
result "M7 signal wires" [expr {[llength $bands] > 0 && $intruders == 0}] \
  "[array size m7_spans] nets on M7, [llength $bands] bands, pieces in them $intruders[expr {$intruders ? ", such as on $examples" : ""}]"

# SCAN
# Repair leaves buffers and inverter pairs between a port and its loads.
proc source_of {net} {
  set inverted 0
  set seen {}
  while {$net ne "NULL" && [$net getName] ni $seen} {
    lappend seen [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
    } elseif {[string match INV* [$master getName]] || [string match CKINV* [$master getName]]} {
      set inverted [expr {!$inverted}]
    } else {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}

# After repair a flop's output can drive rebuffered functional loads beside
# the next scan input, which may itself sit behind hold buffers or an
# inverter pair. The chain goes on at the nearest scan input reached through
# buffers and inverters alone; the shift simulation checks the polarity.
proc next_scan_input {net} {
  set nets [list $net]
  array set seen {}
  while {[llength $nets]} {
    set following {}
    foreach net $nets {
      if {[info exists seen([$net getId])]} {
        continue
      }
      set seen([$net getId]) 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        }
      }
    }
    set nets $following
  }
  return ""
}

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set plain {}
set loose_enable 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[string match ICG* [$master getName]] || [string match DLL* [$master getName]] || [string match DHL* [$master getName]]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  if {![string match SDF* [$master getName]]} {
    lappend plain [$inst getName]
    continue
  }
  lappend scan_flops $inst
  if {[source_of [[$inst findITerm SE] getNet]] ne [list $scan_enable_net 0]} {
    incr loose_enable
  }
}
result "scan flops" [expr {[llength $scan_flops] > 0 && [llength $plain] == 0 && $loose_enable == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain ones, $loose_enable with SE off $scan_enable_port"

# A routed block drives its scan outputs through port buffers and an AND
# with the scan enable, whose input A comes from the chain.
set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    set source [lindex [source_of [$bterm getNet]] 0]
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [string match scan_out_gate_* [[$iterm getInst] getName]]} {
        set source [lindex [source_of [[[$iterm getInst] findITerm A] getNet]] 0]
      }
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        set stitched 1
      }
    }
  }
}
if {!$stitched} {
  set tied 0
  foreach inst $scan_flops {
    if {[lindex [source_of [[$inst findITerm SI] getNet]] 0] eq [[$inst findITerm QN] getNet]} {
      incr tied
    }
  }
  result "scan chains" [expr {$tied == [llength $scan_flops]}] \
    "not stitched yet: $tied of [llength $scan_flops] scan inputs held on their own QN"
} else {
  set chained 0
  set lengths {}
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend inputs [$bterm getName]
    }
  }
  foreach input [lsort -dictionary $inputs] {
    set net [[$block findBTerm $input] getNet]
    set length 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      set flop [next_scan_input $net]
      if {$flop eq ""} {
        break
      }
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    incr chained $length
  }
  result "scan chains" [expr {$chained == [llength $scan_flops]}] \
    "[llength $lengths] chains of $lengths flops, $chained of [llength $scan_flops] scan flops"
}

# VERDICT
puts [format "FLOORPLAN CHECK %s: %d failed" [expr {$failures ? "FAIL" : "PASS"}] $failures]
exit [expr {$failures ? 1 : 0}]
