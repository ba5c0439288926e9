# Overflow is read from the router's congestion report, one entry for each
# gcell edge over its capacity.
proc overflow {file} {
  set edges 0
  set tracks 0
  if {[file exists $file]} {
    set report [open $file]
    foreach line [split [read $report] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> over]} {
        incr edges
        incr tracks $over
      }
    }
    close $report
  }
  return [list $edges $tracks]
}

# Markers of an earlier global route (the placement's estimate) stay in the
# database and would be written again into the report: clear them first.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc stop_on_overflow {file step {final 1}} {
  lassign [overflow $file] edges tracks
  puts "ROUTE: $step, $edges gcell edges over capacity by $tracks tracks"
  if {$tracks > $::grt_guides_overflow_limit && $final} {
    write_db $::out_dir/olbia_fxs_overflow.odb
    error "global route overflows ($step): detailed routing not started; see $file"
  }
}

