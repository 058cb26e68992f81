# clock trunks
# nets that feed a buffer, an inverter, a clock gate or a block named in CLOCK_TRUNK_BLOCKS are held to
# the trunk layers, since the detailed router otherwise leaves lengths below them beside their guides
# near the clock gates. leaf nets, which feed only registers and memories, keep every layer.
set trunk_blocks [expr {[info exists ::env(CLOCK_TRUNK_BLOCKS)] ? $::env(CLOCK_TRUNK_BLOCKS) : {}}]
set trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $trunk_blocks || [regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]} {
      lappend trunks [$net getName]
      break
    }
  }
}
if {![llength $trunks]} {
  error "no clock trunk nets found"
}
set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) [get_nets $trunks]
puts "$::env(DESIGN_NAME): [llength $trunks] clock trunk nets held to $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
