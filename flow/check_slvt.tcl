set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl

set netlist $::env(NETLIST)
set slvt_limit 0.32                  ;# share of cells, line-card leakage budget

read_physical_views
read_verilog $netlist
link_design $top_module
set block [ord::get_db_block]

# CELLS BY THRESHOLD VOLTAGE
# Taps, fill and the macros are no logic cells, so they count neither way.
# ASAP7 names the flavor by the end of the master's name.
array set count {SLVT 0 LVT 0 RVT 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  switch -glob [$master getName] {
    *_ASAP7_75t_SL {incr count(SLVT)}
    *_ASAP7_75t_L  {incr count(LVT)}
    *_ASAP7_75t_R  {incr count(RVT)}
    default        {incr count(other)}
  }
}
set cells [expr {$count(SLVT) + $count(LVT) + $count(RVT) + $count(other)}]
puts [format "INFO %s: %d cells, SLVT %d, LVT %d, RVT %d, other %d" [file tail $netlist] \
  $cells $count(SLVT) $count(LVT) $count(RVT) $count(other)]

set share [expr {$cells ? double($count(SLVT)) / $cells : 1.0}]
set ok [expr {$cells > 0 && $count(other) == 0 && $share <= $slvt_limit}]
puts [format "%s SLVT share: %.2f %% of %d cells, limit %.0f %%%s" [expr {$ok ? "PASS" : "FAIL"}] \
  [expr {100.0 * $share}] $cells [expr {100.0 * $slvt_limit}] \
  [expr {$count(other) ? ", $count(other) cells of no known flavor" : ""}]]
exit [expr {$ok ? 0 : 1}]
