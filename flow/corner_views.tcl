# ONE CORNER
# A session that writes a corner's timing view, or judges its clock tree,
# loads that corner alone. With both loaded, a fast view can carry the slow
# corner's clock-to-output.
proc read_one_corner {corner} {
  set process [dict get {slow SS fast FF} $corner]
  define_corners $corner
  foreach vt $::slow_vts {
    foreach group $::slow_lib_groups {
      set found [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
      set found [lsearch -all -inline -not $found *250407*]
      if {[llength $found] != 1} {
        error "$corner Liberty for $group $vt: found [llength $found] files"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  foreach lib $::macro_libs {
    read_liberty -corner $corner $lib
  }
}

