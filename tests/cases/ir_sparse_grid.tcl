# The grid without the added M7 pairs over the macro columns. Of three straps
# of a net within 5 um, only the middle one is kept.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m7 [[[ord::get_db] getTech] findLayer M7]

set removed {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] $box]
      }
    }
  }
  foreach strap $straps {
    lassign $strap x box
    set left 0
    set right 0
    foreach other $straps {
      set dx [expr {[lindex $other 0] - $x}]
      if {$dx < 0 && $dx > -5 * $dbu} {
        set left 1
      }
      if {$dx > 0 && $dx < 5 * $dbu} {
        set right 1
      }
    }
    if {$left != $right} {
      lappend removed $box
    }
  }
}
if {[llength $removed] == 0} {
  error "no added M7 strap found"
}
foreach box $removed {
  odb::dbSBox_destroy $box
}
puts "[llength $removed] M7 straps removed"
write_db $::env(BAD_DB)
