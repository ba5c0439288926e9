set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]

# PINS BY EDGE
# Each signal pin's shape centre, in um from the block's lower left corner.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } else {
        error "[$bterm getName] is on no edge"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set along [expr {$side in {west east} ? $y : $x}]
      lappend rows [list [$bterm getName] $side [[$box getTechLayer] getName] $x $y $along]
    }
  }
}

set rows [lsort -command {apply {{a b} {
  set order {west 0 south 1 east 2 north 3}
  set by_side [expr {[dict get $order [lindex $a 1]] - [dict get $order [lindex $b 1]]}]
  if {$by_side != 0} {
    return $by_side
  }
  return [expr {[lindex $a 5] < [lindex $b 5] ? -1 : [lindex $a 5] > [lindex $b 5] ? 1 : 0}]
}}} $rows]

set out [open $::env(OUT) w]
puts $out [format "%-20s %-6s %-5s %9s %9s" port side layer x_um y_um]
foreach row $rows {
  lassign $row name side layer x y
  puts $out [format "%-20s %-6s %-5s %9.3f %9.3f" $name $side $layer $x $y]
}
close $out
puts "PINS: [llength $rows] signal pins"
