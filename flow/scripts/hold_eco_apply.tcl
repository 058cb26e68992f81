set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_BASE_DEF)
set block [ord::get_db_block]

# every instance with its master and place, fill included
proc instance_digest {block} {
  set rows {}
  foreach inst [$block getInsts] {
    lappend rows [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $rows]
}

# the base's spare script marks the spares and their tie nets don't-touch in its database, which a DEF
# does not carry, so the copy is marked again and the edits run under the same marks
set marked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set before [instance_digest $block]
set nets_before [llength [$block getNets]]
source $::env(HOLD_EDITS)
if {[instance_digest $block] ne $before} {
  error "hold eco: the edits changed an instance, its master or its place"
}
set still_marked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    incr still_marked
  }
}
if {$still_marked != $marked} {
  error "hold eco: [expr {$marked - $still_marked}] spares lost their don't-touch mark"
}
puts "hold eco: [llength $before] instances unchanged, [expr {[llength [$block getNets]] - $nets_before}] nets added"

write_def $::env(HOLD_OUTPUT)/l1d.def
write_verilog $::env(HOLD_OUTPUT)/l1d.v
