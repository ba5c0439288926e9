set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl

set netlist $::env(NETLIST)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_physical_views
read_slow_views
read_verilog $netlist
link_design $top_module

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SCAN NETLIST AREA
# Flops are counted at their scan twin's size, since the core is sized for the
# scan netlist and the swap follows the floorplan. Each cell's area is also
# booked to the region of its unit, which sizes the regions.
proc scan_twin {master_name} {
  foreach {pattern prefix} $::scan_twins {
    if {[regexp "^${pattern}\$" $master_name -> vt]} {
      return $prefix$vt
    }
  }
  return ""
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set cell_area 0.0
set macro_area 0.0
set region_area(west) 0.0
set region_area(middle) 0.0
set region_area(east) 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {[$master getName] ne $macro_master} {
      error "unexpected block [$inst getName] of [$master getName]"
    }
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
  if {[matches [$inst getName] $west_cells]} {
    set region "west"
  } elseif {[matches [$inst getName] $middle_cells]} {
    set region "middle"
  } else {
    set region "east"
  }
  set region_area($region) [expr {$region_area($region) + $area}]
}
if {[llength $macros] != 8} {
  error "expected 8 $macro_master instances, found [llength $macros]"
}
set macros [lmap name [lsort -dictionary [lmap inst $macros {$inst getName}]] {$block findInst $name}]

# OUTLINE
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_db [$lib findSite $site]
    break
  }
}
set site_width [expr {[$site_db getWidth] / double($dbu)}]
set row_height [expr {[$site_db getHeight] / double($dbu)}]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set m $core_margin
set a $die_aspect
set die_height [expr {(2.0 * $m * ($a + 1.0) + sqrt(pow(2.0 * $m * ($a + 1.0), 2) - 4.0 * $a * (4.0 * $m * $m - $core_target))) / (2.0 * $a)}]
# The core takes whole steps of rows in which the M4 tracks come round again
# (eight rows on ASAP7), so that a macro flush with the north edge has its
# M4 pins on tracks as the south row has. Off track they have no access.
set m4_pitch [[[$db getTech] findLayer M4] getPitch]
set row_step [expr {$m4_pitch / [gcd [$site_db getHeight] $m4_pitch]}]
set core_rows [expr {$row_step * round(($die_height - 2.0 * $m) / $row_height / $row_step)}]
set core_sites [expr {round(($a * $die_height - 2.0 * $m) / $site_width)}]
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_sites core_rows
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $m}]
set die_height [expr {$core_height + 2.0 * $m}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $tracks_script

puts [format "FLOORPLAN: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f %%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# M7 RESERVATION
# Bands of M7 blockage stand in the middle of each period; our supply straps
# run in the gaps between them, at every period boundary.
set m7 [[$db getTech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [$m7_grid getGridX]
set track_count [llength $m7_tracks]
set period_count [expr {$track_count / $m7_period_tracks}]
set band_tracks [expr {round($track_count * $m7_reserved_share / $period_count)}]
set first_track [expr {($track_count - $period_count * $m7_period_tracks) / 2}]
set m7_pitch [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
set m7_half_width [expr {[$m7 getWidth] / 2.0 / $dbu}]

set m7_gaps {}
for {set period 0} {$period <= $period_count} {incr period} {
  lappend m7_gaps [expr {[lindex $m7_tracks [expr {min($first_track + $period * $m7_period_tracks, $track_count - 1)}]] / double($dbu)}]
}
for {set period 0} {$period < $period_count} {incr period} {
  set start [expr {$first_track + $period * $m7_period_tracks + ($m7_period_tracks - $band_tracks) / 2}]
  set left [expr {[lindex $m7_tracks $start] / double($dbu) - $m7_half_width}]
  set right [expr {[lindex $m7_tracks [expr {$start + $band_tracks - 1}]] / double($dbu) + $m7_half_width}]
  create_obstruction -layer M7 -region [list $left 0 $right $die_height]
}
puts [format "FLOORPLAN: M7 %d of %d tracks reserved in %d bands of %d, period %.3f um" \
  [expr {$period_count * $band_tracks}] $track_count $period_count $band_tracks [expr {$m7_period_tracks * $m7_pitch}]]

# MACROS
# Two rows of four along the north and south core edges, each row two facing
# pairs. A macro is centred under an M7 supply gap, so the west macro of a pair
# (MY, pins east) and the east one (R0, pins west) stand two periods apart,
# with a channel of about 16 um between their pin edges.
set core_left $m
set core_bottom $m
set core_top [expr {$m + $core_height}]
set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]

proc nearest_gap {x} {
  set best 0
  for {set i 0} {$i < [llength $::m7_gaps]} {incr i} {
    if {abs([lindex $::m7_gaps $i] - $x) < abs([lindex $::m7_gaps $best] - $x)} {
      set best $i
    }
  }
  return $best
}

# The west, middle and east regions take the core width in proportion to the
# area of their cells, the macros counting in the middle, and a macro pair
# stands at a quarter and three quarters of the middle region.
set middle_start [expr {$region_area(west) / ($cell_area + $macro_area)}]
set middle_share [expr {($region_area(middle) + $macro_area) / ($cell_area + $macro_area)}]
set macro_pair_centres [list [expr {$middle_start + 0.25 * $middle_share}] [expr {$middle_start + 0.75 * $middle_share}]]
puts [format "FLOORPLAN: regions west %.0f, middle %.0f, east %.0f um2 of cells; macro pairs at %.2f and %.2f of the core width" \
  $region_area(west) $region_area(middle) $region_area(east) {*}$macro_pair_centres]

set macro_columns {}
foreach share $macro_pair_centres {
  set centre_gap [nearest_gap [expr {$core_left + $share * $core_width}]]
  lappend macro_columns [list [expr {$centre_gap - 1}] [lindex $macro_orientations 0]] \
    [list [expr {$centre_gap + 1}] [lindex $macro_orientations 1]]
}

# A macro's M4 pins are reached by vias from the M5 tracks over them, and
# those vias must keep clear of the macro's own M4 supply stripes, 48 nm
# inside its edge. Each macro therefore stands at a fixed phase of the site
# and M5 grids (every 0.432 um); the phases are those of the pair that
# routed clean, where the other pair left 1,579 spacing faults on M4.
set index 0
foreach row {north south} {
  foreach column $macro_columns {
    lassign $column gap orientation
    set inst [lindex $macros $index]
    set x [expr {[lindex $m7_gaps $gap] - $macro_width / 2.0}]
    set phase [dict get $macro_x_phase $orientation]
    set x [expr {$core_left + $phase + round(($x - $core_left - $phase) / $macro_x_step) * $macro_x_step}]
    set y [expr {$row eq "north" ? $core_top - $macro_height : $core_bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend macro_boxes($row) [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}] $orientation $inst]
    incr index
  }
}

# Rows are cut around the macros with taps at their ends.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]

# MACRO KEEP-OUTS
# Partial blockages along each pin edge keep room for hold buffers, about five
# to a macro input. They start beyond the row ends, whose taps are fixed.
set tap_width [expr {[[$db findMaster $tap_master] getWidth] / double($dbu)}]
set strip_start [expr {[lindex $macro_row_halo 0] + $tap_width + 2.0 * $site_width}]
set strip_end [expr {$strip_start + $macro_pin_strip}]
foreach row {north south} {
  foreach box $macro_boxes($row) {
    lassign $box x1 y1 x2 y2 orientation
    if {$orientation eq "R0"} {
      set strip [list [expr {$x1 - $strip_end}] $y1 [expr {$x1 - $strip_start}] $y2]
    } else {
      set strip [list [expr {$x2 + $strip_start}] $y1 [expr {$x2 + $strip_end}] $y2]
    }
    create_blockage -region $strip -max_density $macro_pin_strip_density
  }
}

# BANK STORE REGIONS
# The stage that drives a macro's write pins (the store registers and the
# wrapper's gates) is held in front of its own macro, in the bank's quarter of
# the middle region. Left free, the placer drew it to the write queues in the
# west of the centre band, and the east banks' write data then crossed the
# north-west pair, over which only M6 runs horizontally. The queues and their
# crossbar stay free, since they close timing only near the distributor.
set middle_left [expr {$core_left + $middle_start * $core_width}]
set middle_right [expr {$core_left + ($middle_start + $middle_share) * $core_width}]
set pair_splits {}
foreach {west east} $macro_boxes(north) {
  lappend pair_splits [expr {([lindex $west 2] + [lindex $east 0]) / 2.0}]
}
set pair_middle [expr {([lindex $pair_splits 0] + [lindex $pair_splits 1]) / 2.0}]
set column_edges [list $middle_left [lindex $pair_splits 0] $pair_middle [lindex $pair_splits 1] $middle_right]

foreach row {north south} {
  for {set column 0} {$column < 4} {incr column} {
    lassign [lindex $macro_boxes($row) $column] mx1 my1 mx2 my2 orientation inst
    set prefix [string range [$inst getName] 0 end-[string length $bank_macro_suffix]]
    if {"$prefix$bank_macro_suffix" ne [$inst getName]} {
      error "macro [$inst getName] is not named *$bank_macro_suffix"
    }
    set x1 [expr {$core_left + round(([lindex $column_edges $column] - $core_left) / $site_width) * $site_width}]
    set x2 [expr {$core_left + round(([lindex $column_edges [expr {$column + 1}]] - $core_left) / $site_width) * $site_width}]
    if {$row eq "north"} {
      set y1 [expr {$core_bottom + round(($my1 - $bank_store_depth - $core_bottom) / $row_height) * $row_height}]
      set y2 $core_top
    } else {
      set y1 $core_bottom
      set y2 [expr {$core_bottom + round(($my2 + $bank_store_depth - $core_bottom) / $row_height) * $row_height}]
    }
    set region [odb::dbRegion_create $block store_$row$column]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set members 0
    foreach cell [$block getInsts] {
      set name [$cell getName]
      if {$cell eq $inst || [string first $prefix. $name] != 0} {
        continue
      }
      if {[matches [string range $name [string length $prefix.] end] $bank_store_cells]} {
        $region addInst $cell
        incr members
      }
    }
    if {$members == 0} {
      error "store_$row$column: no store cell under $prefix"
    }
    puts [format "FLOORPLAN: store_%s%d holds %d cells of %s, x %.1f to %.1f, y %.1f to %.1f um" \
      $row $column $members $prefix $x1 $x2 $y1 $y2]
  }
}

# UNIT REGIONS
# The CSR is held near the APB pins. Synthesis keeps each cell's module in its
# name, so the region takes the unit's logic with its registers.
foreach entry $unit_regions {
  lassign $entry name pattern box
  lassign $box sx1 sy1 sx2 sy2
  set x1 [expr {round(($core_left + $sx1 * $core_width) / $site_width) * $site_width}]
  set y1 [expr {round(($core_bottom + $sy1 * $core_height) / $row_height) * $row_height}]
  set x2 [expr {round(($core_left + $sx2 * $core_width) / $site_width) * $site_width}]
  set y2 [expr {round(($core_bottom + $sy2 * $core_height) / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block unit_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "unit_$name: no cell matches $pattern"
  }
  puts "FLOORPLAN: unit_$name holds $members cells"
}

# PINS
# Every signal pin takes the shape that the committed pin order gives it, so
# a new netlist keeps the pins that the top was given. Supply pins come from
# the grid.
set pin_file [open $::env(PIN_ORDER)]
set placed 0
while {[gets $pin_file line] >= 0} {
  if {[regexp {^(#|die |port )} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 8} {
    error "pin order: unread line '$line'"
  }
  lassign $line name direction edge layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin order: $name is no port of the netlist"
  }
  if {[$bterm getIoType] ne $direction} {
    error "pin order: $name is [$bterm getIoType] in the netlist, $direction in the table"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus FIRM
  incr placed
}
close $pin_file

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "pin order: port [$bterm getName] has no pin in the table"
  }
}
puts "FLOORPLAN: $placed pins placed from the pin order"

# CHECKPOINT
write_db $out_dir/olbia_fxs_floorplan.odb
write_def $out_dir/olbia_fxs_floorplan.def
