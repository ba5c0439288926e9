# The client bus valid pin moved 1 um north along the west edge, everything
# else as in the DEF.
set moved_pin cl_valid
set step 1000

set in [open $::env(DEF)]
set out [open $::env(BAD_DEF) w]
set section ""
set in_pin 0
set moved 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*PINS\s+\d+\s*;} $line]} {
    set section PINS
  } elseif {[regexp {^\s*END\s+PINS} $line]} {
    set section ""
  } elseif {$section eq "PINS" && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    set in_pin [expr {$name eq $moved_pin}]
  }
  if {$in_pin && [regexp {^(.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$} $line -> head x y tail]} {
    set line "$head$x [expr {$y + $step}]$tail"
    incr moved
    set in_pin 0
  }
  puts $out $line
}
close $in
close $out
if {$moved != 1} {
  error "$moved_pin: $moved placements changed"
}
