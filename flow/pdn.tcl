set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set in_db $::env(IN_DB)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $in_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# M7 GAPS
# The supply straps on M7 follow the gaps between the reserved bands that the
# floorplan left, one VDD and VSS pair centred in each gap.
set m7 [[[ord::get_db] getTech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if {[llength $bands] < 2} {
  error "found [llength $bands] M7 reserved bands"
}
set bands [lsort -integer -index 0 $bands]
set band_pitch [expr {([lindex $bands 1 0] - [lindex $bands 0 0]) / double($dbu)}]
set band_width [expr {([lindex $bands 0 1] - [lindex $bands 0 0]) / double($dbu)}]
set first_gap [expr {[lindex $bands 0 0] / double($dbu) - ($band_pitch - $band_width) / 2.0}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_width [expr {2.0 * $m7_width + $m7_spacing}]
set m7_offset [expr {fmod($first_gap - $pair_width / 2.0 - $core_left + 10.0 * $band_pitch, $band_pitch)}]

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the block's supply pins on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2.0}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2.0}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# M7 OVER THE MACRO COLUMNS
# The gap over each macro column holds two more pairs, one each side of the
# core pair, since at SS most of a macro's drop lies along the M7 that carries
# its current to the top's M8 crossings. They are core straps, so they become
# supply pins and get feed points of their own.
set core_width [expr {([[$block getCoreArea] xMax] - [[$block getCoreArea] xMin]) / double($dbu)}]
set gap_centres {}
foreach band $bands {
  lappend gap_centres [expr {[lindex $band 0] / double($dbu) - ($band_pitch - $band_width) / 2.0}]
}
set macro_gaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set nearest [lindex $gap_centres 0]
  foreach gap $gap_centres {
    if {abs($gap - $centre) < abs($nearest - $centre)} {
      set nearest $gap
    }
  }
  lappend macro_gaps $nearest
}
set macro_gaps [lsort -unique -real $macro_gaps]
if {[llength $macro_gaps] == 0} {
  error "no $macro_master column under an M7 gap"
}
foreach gap $macro_gaps {
  foreach shift [list [expr {-$macro_m7_shift}] $macro_m7_shift] {
    set offset [expr {$gap + $shift - $pair_width / 2.0 - $core_left}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $core_width -offset $offset
  }
}
puts "PDN: [expr {2 * [llength $macro_gaps]}] M7 pairs added over [llength $macro_gaps] macro columns"

# MACRO GRID
# A macro draws several times the current of logic of its size, so its column
# gets dense M5 over its M4 pins and M6 at half the core pitch.
define_pdn_grid -name macros -macro -cells $macro_master -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2.0}]
add_pdn_stripe -grid macros -layer M6 -width $macro_m6_width -pitch $macro_m6_pitch -offset [expr {$macro_m6_pitch / 2.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net $supply_net -floorplanning
check_power_grid -net $ground_net -floorplanning

# CHECKPOINT
write_db $out_dir/olbia_fxs_pdn.odb
write_def $out_dir/olbia_fxs_pdn.def
