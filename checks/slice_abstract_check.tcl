set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc verdict {item ok detail} {
  global failures
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  puts [expr {$failures ? "SLICE ABSTRACT CHECK FAIL $failures" : "SLICE ABSTRACT CHECK PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

foreach path [list $::env(SLICE_LEF) $::env(SLICE_DEF)] {
  if {![file exists $path]} {
    verdict slice_inputs 0 "$path is missing"
    finish
  }
}

# the abstract, and the routed slice it was written from
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
read_lef $::env(SLICE_LEF)
read_def $::env(SLICE_DEF)
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster l1d_slice]
if {$master eq "NULL" || $block eq "NULL" || [$block getName] ne "l1d_slice"} {
  verdict slice_inputs 0 "no macro l1d_slice in $::env(SLICE_LEF) or no block l1d_slice in $::env(SLICE_DEF)"
  finish
}
set die_x [$master getWidth]
set die_y [$master getHeight]
set die [$block getDieArea]
if {[$die xMax] != $die_x || [$die yMax] != $die_y} {
  verdict slice_inputs 0 "the abstract is $die_x by $die_y and the routed slice [$die xMax] by [$die yMax] database units"
  finish
}

# clearance rules of each layer, from the technology LEF. an obstruction counts at its drawn width,
# since the LEF has USEMINSPACING OBS OFF.
proc layer_rules {layer} {
  global die_x
  set spacing [$layer getSpacing]
  set rules [dict create spacing $spacing wide 0 wide_spacing $spacing line_ends {} keep_outs {}]
  if {[$layer getType] eq "CUT"} {
    foreach rule [$layer getTechLayerCutSpacingTableDefRules] {
      if {[$rule isDefaultValid]} {
        set spacing [expr {max($spacing, [$rule getDefault])}]
      }
    }
    dict set rules spacing $spacing
    dict set rules wide_spacing $spacing
    return $rules
  }
  if {[$layer hasV55SpacingRules]} {
    dict set rules wide_spacing [$layer findV55Spacing $die_x 0]
    for {set width [$layer getWidth]} {$width < $die_x} {incr width} {
      if {[$layer findV55Spacing $width 0] > $spacing} {
        dict set rules wide $width
        break
      }
    }
  }
  foreach rule [$layer getTechLayerSpacingEolRules] {
    dict lappend rules line_ends [list [$rule getEolWidth] [$rule getEolSpace] [$rule getEolWithin] \
      [expr {[$rule isEndToEndValid] ? [$rule getEndToEndSpace] : [$rule getEolSpace]}]]
  }
  foreach rule [$layer getTechLayerEolKeepOutRules] {
    dict lappend rules keep_outs [list [$rule getEolWidth] [$rule getBackwardExt] [$rule getSideExt] [$rule getForwardExt] \
      [$rule isCornerOnly]]
  }
  return $rules
}

# signal pin shapes and obstructions by layer
set pin_shapes [dict create]
set pin_names {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend pin_names [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_shapes [[$box getTechLayer] getName] [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
# an obstruction with a DESIGNRULEWIDTH counts at that width in the wide-metal rule, since LEF says so
set obstructions [dict create]
set drawn_width [dict create]
set rule_width [dict create]
foreach box [$master getObstructions] {
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend obstructions [[$box getTechLayer] getName] $rect
  if {[$box getDesignRuleWidth] < 0} {
    dict lappend drawn_width [[$box getTechLayer] getName] $rect
  } else {
    dict lappend rule_width [[$box getTechLayer] getName] [list {*}$rect [$box getDesignRuleWidth]]
  }
}
if {![llength $pin_names] || ![dict size $obstructions]} {
  verdict slice_inputs 0 "[llength $pin_names] signal pins and [dict size $obstructions] obstruction layers in $::env(SLICE_LEF)"
  finish
}

proc rect_set {rects} {
  odb::orSets [lmap rect $rects { odb::newSetFromRect {*}$rect }]
}

proc set_rects {polygons} {
  lmap rect [odb::getRectangles $polygons] { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
}

# rectangles binned by 2 um, and those that come within reach of a rectangle
set bin [expr {2 * $unit}]
proc bin_rects {rects} {
  global bin
  set bins [dict create]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins $bx,$by $rect
      }
    }
  }
  return $bins
}

proc near_rects {bins rect reach} {
  global bin
  lassign $rect x0 y0 x1 y1
  set found [dict create]
  for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
    for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach other [dict get $bins $bx,$by] {
        lassign $other ox0 oy0 ox1 oy1
        set dx [expr {max($ox0 - $x1, $x0 - $ox1, 0)}]
        set dy [expr {max($oy0 - $y1, $y0 - $oy1, 0)}]
        if {$dx * $dx + $dy * $dy < $reach * $reach} {
          dict set found $other 1
        }
      }
    }
  }
  dict keys $found
}

proc overlapping {bins zone} {
  global bin
  lassign $zone x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach other [dict get $bins $bx,$by] {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

# line ends
# an end of a pin shape is a side narrower than the rule's width whose two corners are convex corners
# of the pin's shapes on the layer. each end is turned so that it faces up, at y = 0 from x = 0 to its
# width, and the obstruction rectangles near it with it.
proc line_ends {rect same} {
  lassign $rect x0 y0 x1 y1
  set ends {}
  foreach {turn corners} [list north [list $x0 $y1 $x1 $y1] south [list $x0 $y0 $x1 $y0] \
      east [list $x1 $y0 $x1 $y1] west [list $x0 $y0 $x0 $y1]] {
    lassign $corners ax ay bx by
    if {[convex $same $ax $ay] && [convex $same $bx $by]} {
      lappend ends $turn
    }
  }
  return $ends
}

proc turned {turn rect x0 y0 x1 y1} {
  lassign $rect rx0 ry0 rx1 ry1
  switch $turn {
    north { list [expr {$rx0 - $x0}] [expr {$ry0 - $y1}] [expr {$rx1 - $x0}] [expr {$ry1 - $y1}] }
    south { list [expr {$rx0 - $x0}] [expr {$y0 - $ry1}] [expr {$rx1 - $x0}] [expr {$y0 - $ry0}] }
    east { list [expr {$ry0 - $y0}] [expr {$rx0 - $x1}] [expr {$ry1 - $y0}] [expr {$rx1 - $x1}] }
    west { list [expr {$ry0 - $y0}] [expr {$x0 - $rx1}] [expr {$ry1 - $y0}] [expr {$x0 - $rx0}] }
  }
}

proc covered {rects x y} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc convex {rects x y} {
  set quarters [lmap {dx dy} {0 0 -1 0 0 -1 -1 -1} { covered $rects [expr {$x + $dx}] [expr {$y + $dy}] }]
  set count [tcl::mathop::+ {*}$quarters]
  expr {$count == 1 || $count == 2 && [lindex $quarters 0] == [lindex $quarters 3]}
}

# the part of the bottom edge of a rectangle from x0 to x1 that no other rectangle continues downwards
proc bottom_open {rects rect x0 x1} {
  set y [expr {[lindex $rect 1] - 1}]
  set spans {}
  foreach other $rects {
    lassign $other ox0 oy0 ox1 oy1
    if {$oy0 <= $y && $y < $oy1 && $ox0 < $x1 && $ox1 > $x0} {
      lappend spans [list $ox0 $ox1]
    }
  }
  set reach $x0
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $reach} {
      return 1
    }
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  expr {$reach < $x1}
}

# an end breaks a rule when an obstruction edge faces it across the window of an end-of-line spacing
# rule closer than the rule's space, or than its end-to-end space when that edge is a line end too,
# or when a convex corner of the obstruction lies inside an end-of-line keep-out
proc end_breaks {width rects rules} {
  foreach rule [dict get $rules line_ends] {
    lassign $rule eol_width space within end_space
    if {$width >= $eol_width} continue
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$y0 < 0 || $y0 >= max($space, $end_space) || $x1 <= -$within || $x0 >= $width + $within} continue
      if {![bottom_open $rects $rect [expr {max($x0, -$within)}] [expr {min($x1, $width + $within)}]]} continue
      set facing_end [expr {$x1 - $x0 < $eol_width && [convex $rects $x0 $y0] && [convex $rects $x1 $y0]}]
      if {$y0 < ($facing_end ? $end_space : $space)} {
        return 1
      }
    }
  }
  foreach rule [dict get $rules keep_outs] {
    lassign $rule eol_width back side forward corner_only
    if {$width >= $eol_width} continue
    set zone [list [expr {-$side}] [expr {-$back}] [expr {$width + $side}] $forward]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {!$corner_only && $x0 < [lindex $zone 2] && $x1 > [lindex $zone 0] && $y0 < [lindex $zone 3] && $y1 > [lindex $zone 1]} {
        return 1
      }
      foreach {x y} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
        if {$x > [lindex $zone 0] && $x < [lindex $zone 2] && $y > [lindex $zone 1] && $y < [lindex $zone 3] && [convex $rects $x $y]} {
          return 1
        }
      }
    }
  }
  return 0
}

# pin clearance, shape by shape, with three rules: the layer's minimum spacing to any obstruction, the
# wide-metal spacing where the obstruction or the pin is wider than the table's first width (an
# obstruction by its DESIGNRULEWIDTH where it has one), and the end-of-line rules at each line end.
# distances are corner to corner, measured straight.
set layer_names [lsort -unique [concat [dict keys $pin_shapes] [dict keys $obstructions]]]
set counts [dict create spacing {} wide {} line_end {}]
set examples [dict create spacing {} wide {} line_end {}]
set total 0
foreach name $layer_names {
  if {![dict exists $pin_shapes $name]} continue
  set layer [$tech findLayer $name]
  set rules [layer_rules $layer]
  set shapes [dict get $pin_shapes $name]
  set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set all_bins [bin_rects $rects]
  set wide [dict get $rules wide]
  set wide_bins [dict create]
  set wide_pins [dict create]
  set shrink [expr {($wide - 1) / 2}]
  if {$wide} {
    set wide_rects {}
    if {[dict exists $drawn_width $name]} {
      set wide_rects [set_rects [odb::bloatSet [odb::shrinkSet [rect_set [dict get $drawn_width $name]] $shrink] $shrink]]
    }
    if {[dict exists $rule_width $name]} {
      foreach rect [dict get $rule_width $name] {
        if {[lindex $rect 4] >= $wide} {
          lappend wide_rects [lrange $rect 0 3]
        }
      }
    }
    set wide_bins [bin_rects $wide_rects]
  }
  set reach 2
  foreach rule [concat [dict get $rules line_ends] [dict get $rules keep_outs]] {
    set reach [expr {max($reach, 2 + 2 * [tcl::mathfunc::max {*}[lrange $rule 1 end]])}]
  }
  set by_pin [dict create]
  foreach shape $shapes {
    dict lappend by_pin [lindex $shape 0] [lrange $shape 1 end]
  }
  if {$wide} {
    dict for {pin pin_rects} $by_pin {
      set parts [set_rects [odb::bloatSet [odb::shrinkSet [rect_set $pin_rects] $shrink] $shrink]]
      if {[llength $parts]} {
        dict set wide_pins $pin [bin_rects $parts]
      }
    }
  }
  foreach item {spacing wide line_end} {
    dict set counts $item $name 0
  }
  foreach shape $shapes {
    set pin [lindex $shape 0]
    set rect [lrange $shape 1 end]
    incr total
    set label [format "%s %s (%s)" $pin $name [join [lmap value $rect { format %.3f [expr {$value / double($unit)}] }]]]
    if {[llength [near_rects $all_bins $rect [dict get $rules spacing]]]} {
      dict set counts spacing $name [expr {[dict get $counts spacing $name] + 1}]
      dict lappend examples spacing $label
    }
    set wide_hit [llength [near_rects $wide_bins $rect [dict get $rules wide_spacing]]]
    if {!$wide_hit && [dict exists $wide_pins $pin] && [overlapping [dict get $wide_pins $pin] $rect]} {
      set wide_hit [llength [near_rects $all_bins $rect [dict get $rules wide_spacing]]]
    }
    if {$wide_hit} {
      dict set counts wide $name [expr {[dict get $counts wide $name] + 1}]
      dict lappend examples wide $label
    }
    set near [near_rects $all_bins $rect $reach]
    foreach turn [line_ends $rect [dict get $by_pin $pin]] {
      lassign $rect x0 y0 x1 y1
      set width [expr {$turn in {north south} ? $x1 - $x0 : $y1 - $y0}]
      if {[end_breaks $width [lmap other $near { turned $turn $other {*}$rect }] $rules]} {
        dict set counts line_end $name [expr {[dict get $counts line_end $name] + 1}]
        dict lappend examples line_end $label
        break
      }
    }
  }
}
foreach {item rule} {spacing "the layer's minimum spacing of an obstruction" wide "the wide-metal spacing of an obstruction" \
    line_end "an end-of-line rule broken at a line end"} {
  set layer_counts [dict get $counts $item]
  set hits [tcl::mathop::+ {*}[dict values $layer_counts]]
  set shown [lrange [dict get $examples $item] 0 2]
  verdict slice_pin_$item [expr {$total > 0 && !$hits}] \
    [format "%d of %d pin shapes with %s (%s)%s" $hits $total $rule \
      [join [lmap {name count} $layer_counts { format "%s %d" $name $count }] {, }] \
      [expr {[llength $shown] ? ": [join $shown {, }]" : ""}]]
}

# each signal pin reaches the slice's edge, so the level above can come to it through the open band
set edges [dict create south 0 west 0 east 0 north 0]
set away {}
foreach pin $pin_names {
  set edge ""
  foreach name [dict keys $pin_shapes] {
    foreach shape [dict get $pin_shapes $name] {
      lassign $shape owner x0 y0 x1 y1
      if {$owner ne $pin} continue
      if {$y0 <= 0} {
        set edge south
      } elseif {$x0 <= 0} {
        set edge west
      } elseif {$x1 >= $die_x} {
        set edge east
      } elseif {$y1 >= $die_y} {
        set edge north
      }
      if {$edge ne ""} break
    }
    if {$edge ne ""} break
  }
  if {$edge eq ""} {
    lappend away $pin
  } else {
    dict incr edges $edge
  }
}
verdict slice_pin_access [expr {![llength $away]}] \
  [format "%d of %d signal pins without a shape on the slice's edge (on the edge: %s)%s" [llength $away] \
    [llength $pin_names] [join [lmap {edge count} $edges { format "%s %d" $edge $count }] {, }] \
    [expr {[llength $away] ? ": none for [join [lrange $away 0 4] {, }]" : ""}]]

# every shape of the routed slice that the abstract leaves open belongs to a pin of its own net. the
# open area of a layer is the die less its obstruction, and a shape in it passes where the pin of its
# own net covers it. cells are not looked at shape by shape, so a cell with geometry on an open layer
# whose outline meets the open area counts as uncovered.
set pin_of_net [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    dict set pin_of_net [$net getName] [$bterm getName]
  }
}
set die_set [odb::newSetFromRect 0 0 $die_x $die_y]
set open_sets [dict create]
set open_boxes [dict create]
set pin_sets [dict create]
# every routing layer counts, so that a layer missing from the obstruction is open whole
set routing_names [lmap layer [$tech getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
foreach name $routing_names {
  set layer [$tech findLayer $name]
  if {[$layer getType] ne "ROUTING"} continue
  set open [expr {[dict exists $obstructions $name] ? [odb::subtractSet $die_set [rect_set [dict get $obstructions $name]]] : $die_set}]
  set open_rects [set_rects $open]
  if {![llength $open_rects]} continue
  dict set open_sets $name $open
  set xs [concat {*}[lmap rect $open_rects { list [lindex $rect 0] [lindex $rect 2] }]]
  set ys [concat {*}[lmap rect $open_rects { list [lindex $rect 1] [lindex $rect 3] }]]
  dict set open_boxes $name [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  if {[dict exists $pin_shapes $name]} {
    set by_pin [dict create]
    foreach shape [dict get $pin_shapes $name] {
      dict lappend by_pin [lindex $shape 0] [lrange $shape 1 end]
    }
    dict for {pin rects} $by_pin {
      dict set pin_sets $name,$pin [rect_set $rects]
    }
  }
}

set uncovered [dict create]
set uncovered_examples {}
set judged 0
proc judge {name owner x0 y0 x1 y1} {
  global unit
  upvar #0 open_sets open_sets open_boxes open_boxes pin_sets pin_sets uncovered uncovered uncovered_examples uncovered_examples judged judged
  if {![dict exists $open_boxes $name]} return
  lassign [dict get $open_boxes $name] bx0 by0 bx1 by1
  if {$x0 >= $bx1 || $x1 <= $bx0 || $y0 >= $by1 || $y1 <= $by0} return
  incr judged
  set left [odb::andSet [odb::newSetFromRect $x0 $y0 $x1 $y1] [dict get $open_sets $name]]
  if {[dict exists $pin_sets $name,$owner]} {
    set left [odb::subtractSet $left [dict get $pin_sets $name,$owner]]
  }
  if {[llength [odb::getRectangles $left]]} {
    dict incr uncovered $name
    if {[llength $uncovered_examples] < 3} {
      lappend uncovered_examples [format "%s %s (%s)" $owner $name [join [lmap value [list $x0 $y0 $x1 $y1] { format %.3f [expr {$value / double($unit)}] }]]]
    }
  }
}
proc judge_via {via x y owner} {
  foreach box [$via getBoxes] {
    judge [[$box getTechLayer] getName] $owner [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set owner [expr {[dict exists $pin_of_net [$net getName]] ? [dict get $pin_of_net [$net getName]] : "net [$net getName]"}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          judge_via $via {*}[$shape getViaXY] $owner
        } else {
          judge [[$shape getTechLayer] getName] $owner [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        judge_via $via {*}[$box getViaXY] $owner
      } else {
        judge [[$box getTechLayer] getName] $owner [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  judge [[$box getTechLayer] getName] "obstruction" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set cell_layers [dict create]
dict for {name cell} $masters {
  set boxes [$cell getObstructions]
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  dict set cell_layers $name [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach name [dict get $cell_layers [[$inst getMaster] getName]] {
    if {![dict exists $open_boxes $name]} continue
    set left [odb::andSet [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [dict get $open_sets $name]]
    if {[llength [odb::getRectangles $left]]} {
      dict incr uncovered $name
      if {[llength $uncovered_examples] < 3} {
        lappend uncovered_examples "cell [$inst getName] $name"
      }
    }
  }
}
set open_layers [lmap name [dict keys $open_boxes] {
  format "%s up to %.3f um" $name [expr {[lindex [dict get $open_boxes $name] 3] / double($unit)}]
}]
verdict slice_covered [expr {$judged > 0 && ![dict size $uncovered]}] \
  [format "%d of %d routed shapes near the open area outside their own pin (%s), open %s%s" \
    [tcl::mathop::+ 0 {*}[dict values $uncovered]] $judged \
    [expr {[dict size $uncovered] ? [join [lmap {name count} $uncovered { format "%s %d" $name $count }] {, }] : "none"}] \
    [join $open_layers {, }] [expr {[llength $uncovered_examples] ? ": [join $uncovered_examples {, }]" : ""}]]
finish
