source [file join [file dirname [info script]] .. flow scripts top_pre_route.tcl]

# clock trunks
# nets that feed a buffer, a clock gate or a slice are held to the trunk layers, since the detailed
# router otherwise leaves lengths of M3 to M5 beside their guides near the clock gates
set trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]} {
      lappend trunks [$net getName]
      break
    }
  }
}
set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) [get_nets $trunks]
puts "l1d: [llength $trunks] clock trunk nets held to $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
