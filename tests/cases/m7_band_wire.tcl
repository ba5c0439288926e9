source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/views.tcl
read_physical_views
read_def $::env(DEF)
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]

# SIGNAL WIRE INTO THE FIRST RESERVED BAND
# It comes in on M6 and climbs to M7 in the middle of the band.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
lassign [lindex [lsort -integer -index 0 $bands] 0] x1 x2
set x [expr {($x1 + $x2) / 2 / 64 * 64 + 32}]
set die [$block getDieArea]
set y1 [expr {[$die yMin] + 20000}]
set y2 [expr {[$die yMin] + 60000}]
set via [[[ord::get_db] getTech] findVia VIA67]
set net [odb::dbNet_create $block reserved_band_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer M6] ROUTED
$encoder addPoint [expr {$x1 - 2000}] $y1
$encoder addPoint $x $y1
$encoder addTechVia $via
$encoder addPoint $x $y2
$encoder end
puts "wire on M7 at x [expr {$x / 1000.0}] um, band [expr {$x1 / 1000.0}] to [expr {$x2 / 1000.0}] um"

write_def $::env(BAD_DEF)
