# buffers of the north and south ports go to the edge rows, beside their pins
# global placement leaves them anywhere along the wire to the spine, and the pin's driver or load
# would then see the whole wire across a slice row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# open the edge rows
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}

# the edge row nearest each edge
set south_rows {}
set north_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$die yMin] + [$die dy] / 4} {
    lappend south_rows [$box yMin]
  } elseif {[$box yMin] >= [$die yMax] - [$die dy] / 4} {
    lappend north_rows [$box yMin]
  }
}
set south_row [tcl::mathfunc::min {*}$south_rows]
set north_row [tcl::mathfunc::max {*}$north_rows]

# each port's buffer moves beside its pin. an input that the placer left unbuffered, as the scan inputs
# under case analysis are, gets one there, since every port that switches in some mode needs a buffer.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
set moved 0
set inserted 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set y_row $south_row
  } elseif {[$box yMax] == [$die yMax]} {
    set y_row $north_row
  } else {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    if {[$inst isFixed]} {
      continue
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y_row
    $inst setPlacementStatus PLACED
    incr moved
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set location [list [expr {double($x) / $dbu}] [expr {double($y_row) / $dbu}]]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $location \
      -buffer_name port_buffer -net_name port_net
    incr inserted
  }
}
puts "l1d: $moved port buffers moved to the edge rows, $inserted inserted"
