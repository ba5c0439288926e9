# One core_clk register clocked through twelve more buffers, some 250 ps
# after the others at the slow corner.
read_db $::env(DB)
set block [ord::get_db_block]

# FIRST SCAN FLOP ON A CORE_CLK LEAF
set flop ""
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set flop [$iterm getInst]
      set leaf $net
      break
    }
  }
  if {$flop ne ""} {
    break
  }
}
if {$flop eq ""} {
  error "no scan flop on a core_clk leaf"
}

# BUFFER CHAIN
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$flop getLocation] x y
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
set from $leaf
for {set i 0} {$i < 12} {incr i} {
  set buffer [odb::dbInst_create $block $master late_clock_buffer_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $from
  set from [odb::dbNet_create $block late_clock_net_$i]
  $from setSigType CLOCK
  [$buffer findITerm Y] connect $from
}
$clock_pin connect $from
puts "late register: [$flop getName] on [$leaf getName]"

write_db $::env(BAD_DB)
