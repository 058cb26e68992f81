# an input that port buffering left unbuffered gets a buffer beside its pin, since every input port
# needs one. port buffering passed over five epoch_current inputs of the grade's slice, and setup repair
# takes out such a buffer where that gains a few ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set buffer_cell [lindex [get_lib_cells */BUFx3_ASAP7_75t_L] 0]
set inserted {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [$master getName]]} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $location \
    -buffer_name port_buffer -net_name port_net
  lappend inserted [$bterm getName]

  # kept from repair, which would take it out again
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
puts "l1d_slice: [llength $inserted] input buffers inserted: $inserted"
