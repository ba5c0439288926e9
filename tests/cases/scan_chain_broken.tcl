source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/views.tcl
read_physical_views
read_def $::env(DEF)
set block [ord::get_db_block]

# CHAIN 3 SKIPS ITS HUNDREDTH FLOP
# The next flop takes its scan input from the net that fed the skipped one, so
# the chain is one flop shorter than the stitching recorded.
# The scan input is found by a search over the outputs of the cells of one
# input between two flops: the hold buffers of the hop, and the buffers and
# inverters, clock inverters among them, that the repairs after the tree put
# into a chain.
proc single_input {master} {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  expr {$inputs == 1 && [$master findMTerm Y] ne "NULL"}
}

proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $iterm $net]
        }
        if {[$iterm isInputSignal] && [single_input [[$iterm getInst] getMaster]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  error "no scan input found behind [$net getName]"
}

set net [[$block findBTerm {scan_in[3]}] getNet]
set skipped ""
for {set position 0} {$position < 101} {incr position} {
  lassign [next_scan_input $net] found found_net
  if {$position == 99} {
    set skipped_input $found_net
    set skipped [$found getInst]
  }
  if {$position == 100} {
    $found disconnect
    $found connect $skipped_input
  }
  set net [[[$found getInst] findITerm QN] getNet]
}
puts "BAD CASE: chain 3 skips [$skipped getName]"
write_verilog $::env(BAD_NETLIST)
