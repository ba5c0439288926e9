set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl

set def $::env(DEF)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_physical_views
read_def $def
set kind [expr {[info exists ::env(KIND)] ? $::env(KIND) : "placed"}]

# ROUTED LAYOUT
# The whole block with its signal wires, then the north-west macro pair and
# the centre band beside it at full detail.
if {$kind eq "routed"} {
  save_image -width 1600 \
    -display_option {"Shape Types/Special Routing/*" false} \
    $out_dir/olbia_fxs_routed.png
  save_image -width 1600 -area {90 100 160 178} \
    $out_dir/olbia_fxs_routed_north_west.png
} else {
  # LAYOUT
  # The supply straps are left out, so that cells and blockages show; the M7
  # supply pins stay.
  save_image -width 1600 \
    -display_option {"Shape Types/Special Routing/*" false} \
    $out_dir/olbia_fxs_placed.png

  # DENSITY AND CONGESTION
  # The congestion map is the router's estimate from the placement (RUDY).
  save_image -width 1600 \
    -display_option {"Layers/*" false} \
    -display_option {"Heat Maps/Placement Density" true} \
    $out_dir/olbia_fxs_density.png

  save_image -width 1600 \
    -display_option {"Layers/*" false} \
    -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} \
    $out_dir/olbia_fxs_congestion.png
}
