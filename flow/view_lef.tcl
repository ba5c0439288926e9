set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]

# M7 BANDS OPEN FOR THE TOP
# The blockages that keep our router off the reserved M7 tracks would reach
# the abstract as obstructions and keep the top's router off them too, so
# they are taken out of this session before the abstract is written.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [expr {double([$box xMin]) / [$block getDefUnits]}] [expr {double([$box xMax]) / [$block getDefUnits]}]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {[llength $bands] == 0} {
  error "no M7 reservation in [file tail $::env(DB)]"
}
set bands [lsort -real -index 0 $bands]

set abstract $::env(OUT).abstract
write_abstract_lef $abstract

# Obstructions are grown to merge, which can carry an M7 obstruction over a
# band's edge. Cut every M7 obstruction back to the ground outside the bands.
set in [open $abstract]
set out [open $::env(OUT) w]
set section ""
set layer ""
set cut 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section OBS
  } elseif {[regexp {^\s*END\s*$} $line] && $section eq "OBS"} {
    set section ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$section eq "OBS" && $layer eq "M7" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set pieces [list [list $x1 $x2]]
    foreach band $bands {
      lassign $band low high
      set kept {}
      foreach piece $pieces {
        lassign $piece from to
        if {$to <= $low || $from >= $high} {
          lappend kept $piece
          continue
        }
        if {$from < $low} {
          lappend kept [list $from $low]
        }
        if {$to > $high} {
          lappend kept [list $high $to]
        }
      }
      set pieces $kept
    }
    if {$pieces ne [list [list $x1 $x2]]} {
      incr cut
    }
    foreach piece $pieces {
      puts $out [format "%sRECT  %s %s %s %s ;" $indent [lindex $piece 0] $y1 [lindex $piece 1] $y2]
    }
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $abstract
puts "LEF: [llength $bands] M7 bands left open, $cut M7 obstructions cut back to their edges"
