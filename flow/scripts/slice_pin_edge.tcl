# pin edge
# routing blockages keep the slice's own wires out of the band along the south edge. below
# SLICE_PIN_OPEN every layer is closed. the pin layer stays closed up to a track pitch past
# SLICE_PIN_END_GAP beyond the longest stub, but for each stub, its spacing at the sides and
# SLICE_PIN_END_CLOSE past its end. the router then leaves a stub by a via to the last M4 track inside
# it, which overhangs the end by 0.011 um, and has no room for one on the track beyond. every second stub
# is SLICE_PIN_STAGGER shorter, since the M4 landings of two stubs side by side at the same height break
# the M4 end-of-line rules. each blockage stands for wires of the layer's least width, and is marked for
# slice_post_route.tcl.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set open [expr {round($::env(SLICE_PIN_OPEN) * $unit)}]
set length [expr {round($::env(SLICE_PIN_LENGTH) * $unit)}]
set stagger [expr {round($::env(SLICE_PIN_STAGGER) * $unit)}]
set gap [expr {round($::env(SLICE_PIN_END_GAP) * $unit)}]
set close [expr {round($::env(SLICE_PIN_END_CLOSE) * $unit)}]

# stubs by layer, every second one shortened
set stubs [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin] || [$box yMax] != $length} {
        error "pin [$bterm getName] is not a stub of [expr {$length / double($unit)}] um on the south edge"
      }
      dict lappend stubs [[$box getTechLayer] getName] [list [$box xMin] [$box xMax] $bpin $box]
    }
  }
}
dict for {name list} $stubs {
  set sorted {}
  set index 0
  foreach stub [lsort -integer -index 0 $list] {
    lassign $stub left right bpin box
    set top $length
    if {$index % 2} {
      set top [expr {$length - $stagger}]
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $left [$die yMin] $right $top
    }
    lappend sorted [list $left $right $top]
    incr index
  }
  dict set stubs $name $sorted
}

# hooks run inside a procedure, so the block is passed
proc blockage {block layer x0 y0 x1 y1} {
  if {$x0 >= $x1 || $y0 >= $y1} {
    return 0
  }
  set obstruction [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  $obstruction setEffectiveWidth [$layer getWidth]
  odb::dbIntProperty_create $obstruction pin_edge 1
  return 1
}

set first [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set last [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set count 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $first || [$layer getRoutingLevel] > $last} continue
  set name [$layer getName]
  if {![dict exists $stubs $name]} {
    incr count [blockage $block $layer [$die xMin] [$die yMin] [$die xMax] $open]
    continue
  }
  set side [$layer getSpacing]
  set end [expr {$length + $gap + [$layer getPitch]}]
  set left [$die xMin]
  foreach stub [dict get $stubs $name] {
    lassign $stub stub_left stub_right stub_top
    incr count [blockage $block $layer $left [$die yMin] [expr {$stub_left - $side}] $end]
    incr count [blockage $block $layer [expr {$stub_left - $side}] [expr {$stub_top + $close}] [expr {$stub_right + $side}] $end]
    set left [expr {$stub_right + $side}]
  }
  incr count [blockage $block $layer $left [$die yMin] [$die xMax] $end]
}
puts "pin edge: $count routing blockages, stubs on [join [lmap {name list} $stubs { format "%s %d" $name [llength $list] }] {, }]"
