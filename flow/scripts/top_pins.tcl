set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

# spine from the placed slices
set spine_low 0
set spine_high 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l1d_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax] / double($dbu))}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin] / double($dbu))}]
  }
}

proc port_bits {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# lsu on the west edge and writeback on the east edge, both at the spine
set_io_pin_constraint -pin_names [port_bits $block {lsu_*}] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [port_bits $block {wb_*}] -region right:$spine_low-$spine_high

# l2 on the north edge, over the middle columns where the arbiter and fill router sit
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_bits $block {l2_*}] \
  -region top:[expr {$middle - 110}]-[expr {$middle + 110}]

# ahb, resets and scan on the south edge
set_io_pin_constraint -pin_names [port_bits $block {ahb_* rst_* scan_*}] \
  -region bottom:[expr {$middle - 150}]-[expr {$middle + 150}]

# clocks on m7 in the centre channel of the south row, where the trunk rises to the spine
# m7 track groups of 0.256 um hold supply straps at every tenth group, so the clocks take track 0 of
# groups 5 and 7 past one
set group [expr {round($middle / 0.256)}]
set group [expr {$group - ($group % 20) + 5}]
foreach clock {clk_core clk_fabric} {
  set x [expr {$group * 0.256 + 0.016}]
  place_pin -pin_name $clock -layer M7 -location [list $x 0] -pin_size {0.032 0.5} -force_to_die_boundary
  incr group 2
}
