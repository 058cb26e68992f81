read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# the pin edge
# the abstract above covers each routing layer whole, pins included, so a wire of the level above that
# lands on a pin at the south edge touches the obstruction beside and behind the pin, which the
# routing check reports as shorts and spacing misses. the band along the south edge, below the first
# row, holds only the pins' own wires and a few others, so there the abstract gives the drawn shapes
# instead: the wires of each pin's net as part of the pin, and every other shape as obstruction. a pin's
# wire that runs on past the band is given whole, to its real end.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {round(1.0 * $unit)}]
if {[[$block getCoreArea] yMin] <= $band} {
  error "the pin-edge band of [expr {$band / double($unit)}] um reaches the first row"
}

# only the layers of the pins and of the vias between them open at the band. M1, M2 and M6 stay whole,
# so that the level above reaches the pins and runs no wire of its own along the band. M6 also holds
# the reserved tracks.
set open_layers {M3 V3 M4 V4 M5}
set metal_layers {M3 M4 M5}

# clearance of the cut-back obstruction around each pin shape
# the technology LEF has USEMINSPACING OBS OFF, so the obstruction counts at its drawn width and needs
# the wide-metal spacing of the table at the sides of a pin shape. beyond a line end it needs the
# largest forward reach of the layer's end-of-line rules (end to end and keep-out). the layout tool
# does not read those LEF58 rules back, so their line-end width and reach are set here from the LEF.
set line_ends [dict create M3 {0.025 0.031} M4 {0.025 0.048} M5 {0.025 0.048}]
set clearance [dict create]
foreach name $metal_layers {
  set layer [$tech findLayer $name]
  set side [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set side [expr {max($side, [$layer findV55Spacing [$die dx] 0])}]
  }
  lassign [lmap value [dict get $line_ends $name] { expr {round($value * $unit)} }] end_width reach
  dict set clearance $name [list $side [expr {max($side, $reach)}] $end_width]
}

proc opening {layer x0 y0 x1 y1} {
  upvar #0 clearance clearance
  lassign [dict get $clearance $layer] side end end_width
  set grow_x $side
  set grow_y $side
  if {$x1 - $x0 < $end_width} {
    set grow_y $end
  }
  if {$y1 - $y0 < $end_width} {
    set grow_x $end
  }
  list [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}]
}

# shapes on the open layers: a pin's net in the band goes to its pin whole, any other net's is clipped to
# the band. every metal shape that reaches above the band is kept whole for the openings below.
set pin_of_net [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set pin_of_net [$net getName] [$bterm getName]
  }
}
set pin_rects [dict create]
set obstruction_rects {}
set above [dict create]
proc add_rect {owner layer x0 y0 x1 y1} {
  upvar #0 open_layers open_layers metal_layers metal_layers band band die die
  upvar #0 pin_rects pin_rects obstruction_rects obstruction_rects above above
  if {$layer ni $open_layers} return
  set x0 [expr {max($x0, [$die xMin])}]
  set y0 [expr {max($y0, [$die yMin])}]
  set x1 [expr {min($x1, [$die xMax])}]
  set y1 [expr {min($y1, [$die yMax])}]
  if {$x0 >= $x1 || $y0 >= $y1} return
  if {$y1 > $band && $layer in $metal_layers} {
    dict lappend above $layer [list $owner $x0 $y0 $x1 $y1]
  }
  if {$y0 >= $band} return
  if {$owner ne ""} {
    dict lappend pin_rects $owner [list $layer $x0 $y0 $x1 $y1]
  } else {
    lappend obstruction_rects [list $layer $x0 $y0 $x1 [expr {min($y1, $band)}]]
  }
}
proc add_via {owner via x y} {
  foreach box [$via getBoxes] {
    add_rect $owner [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

set shape [odb::dbShape]
foreach net [$block getNets] {
  set owner [expr {[dict exists $pin_of_net [$net getName]] ? [dict get $pin_of_net [$net getName]] : ""}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          if {[$shape yMin] < $band} {
            error "net [$net getName] has a generated via in the pin-edge band"
          }
          set via [$shape getVia]
        }
        add_via $owner $via {*}[$shape getViaXY]
      } else {
        add_rect $owner [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          if {[$box yMin] < $band} {
            error "net [$net getName] has a generated supply via in the pin-edge band"
          }
          set via [$box getBlockVia]
        }
        add_via "" $via {*}[$box getViaXY]
      } else {
        add_rect "" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  add_rect "" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# openings in the obstruction above the band
# every pin shape gets its clearance. a shape of a pin's net above the band that an opening reaches
# joins that pin in turn, or the opening would leave the net's own metal uncovered, and every other
# shape that an opening reaches is given as obstruction.
set bin [expr {2 * $unit}]
proc bin_rects {rects} {
  upvar #0 bin bin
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
proc reaches {bins x0 y0 x1 y1} {
  upvar #0 bin bin
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach rect [dict get $bins $bx,$by] {
        lassign $rect ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

set openings [dict create]
dict for {pin rects} $pin_rects {
  foreach rect $rects {
    set layer [lindex $rect 0]
    if {$layer in $metal_layers} {
      dict lappend openings $layer [opening {*}$rect]
    }
  }
}
set joined 0
set rounds 0
set waiting $above
while 1 {
  incr rounds
  set added 0
  set left [dict create]
  dict for {layer shapes} $waiting {
    set bins [bin_rects [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]]
    foreach shape $shapes {
      lassign $shape owner x0 y0 x1 y1
      if {$owner ne "" && $y0 >= $band && [reaches $bins $x0 $y0 $x1 $y1]} {
        dict lappend pin_rects $owner [list $layer $x0 $y0 $x1 $y1]
        dict lappend openings $layer [opening $layer $x0 $y0 $x1 $y1]
        incr added
      } else {
        dict lappend left $layer $shape
      }
    }
  }
  set waiting $left
  incr joined $added
  if {!$added} break
  if {$rounds > 20} {
    error "shapes of the pins' nets still join the pins after $rounds rounds"
  }
}

# on a layer with a wide-metal rule, a shape given as obstruction in an opening would merge with the
# obstruction around where the two touch, and that metal would count as wide next to the pin. within
# a layer's width of the openings, the obstruction around keeps 1 nm off each such shape for that
# reason, and every shape there is given as obstruction.
set near_sets [dict create]
foreach layer $metal_layers {
  set near [odb::orSets [lmap rect [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}] { odb::newSetFromRect {*}$rect }]]
  if {[lindex [dict get $clearance $layer] 0] > [[$tech findLayer $layer] getSpacing]} {
    set near [odb::bloatSet $near [[$tech findLayer $layer] getWidth]]
  }
  dict set near_sets $layer $near
}
set filled [dict create]
dict for {layer shapes} $waiting {
  set bins [bin_rects [lmap rect [odb::getRectangles [dict get $near_sets $layer]] { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }]]
  foreach shape $shapes {
    lassign $shape owner x0 y0 x1 y1
    if {($owner eq "" || $y0 >= $band) && [reaches $bins $x0 $y0 $x1 $y1]} {
      dict lappend filled $layer [list $x0 $y0 $x1 $y1]
      lappend obstruction_rects [list $layer $x0 $y0 $x1 $y1]
    }
  }
}

# cells are not looked at shape by shape, so one with geometry on an open layer in an opening stops
# the script
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set cell_layers [dict create]
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  dict set cell_layers $name [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
}
dict for {layer rects} $openings {
  set bins [bin_rects $rects]
  foreach inst [$block getInsts] {
    if {$layer ni [dict get $cell_layers [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[reaches $bins [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      error "cell [$inst getName] has $layer shapes in an opening of the pin edge"
    }
  }
}

# the obstruction of each metal layer above the band, less the openings and the gaps
set cut_back [dict create]
foreach layer $metal_layers {
  set cover [odb::newSetFromRect [$die xMin] $band [$die xMax] [$die yMax]]
  if {[dict exists $openings $layer]} {
    set cover [odb::subtractSet $cover [odb::orSets [lmap rect [dict get $openings $layer] { odb::newSetFromRect {*}$rect }]]]
  }
  if {[dict exists $filled $layer] && [lindex [dict get $clearance $layer] 0] > [[$tech findLayer $layer] getSpacing]} {
    set shapes [odb::orSets [lmap rect [dict get $filled $layer] { odb::newSetFromRect {*}$rect }]]
    set cover [odb::subtractSet $cover [odb::bloatSet [odb::andSet $shapes [dict get $near_sets $layer]] 1]]
  }
  dict set cut_back $layer [lmap rect [odb::getRectangles $cover] { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }]
}

# supply pins
# each supply pin is an M6 wire across the whole slice, which the slice's own M5 straps join at vias
# every few microns, and the block draws its current there. the drop analysis of the level above feeds
# the current of a pin shape in at its centre, so each wire is given as segments that abut, one for
# each of those vias, with the via at its middle: the same metal, with the current where the block
# draws it.
set m6 [[[ord::get_db] getTech] findLayer M6]
set supply_vias [dict create]
foreach name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[$via getTopLayer] eq $m6} {
        lappend centres [$box getViaXY]
      }
    }
  }
  if {![llength $centres]} {
    error "no vias join the slice's own grid to its $name wires on M6"
  }
  dict set supply_vias $name $centres
}
proc supply_segments {name words unit} {
  upvar 1 supply_vias supply_vias
  lassign [lmap value [lrange $words 1 4] { expr {round($value * $unit)} }] x0 y0 x1 y1
  set xs {}
  foreach centre [dict get $supply_vias $name] {
    lassign $centre x y
    if {$y > $y0 && $y < $y1 && $x > $x0 && $x < $x1} {
      lappend xs $x
    }
  }
  set xs [lsort -integer -unique $xs]
  if {![llength $xs]} {
    error "the $name wire at y [expr {$y0 / double($unit)}] um has no via to the slice's grid"
  }
  set bounds [list $x0]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    lappend bounds [expr {($left + $right) / 2}]
  }
  lappend bounds $x1
  set lines {}
  foreach left [lrange $bounds 0 end-1] right [lrange $bounds 1 end] {
    lappend lines [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {$left / double($unit)}] \
      [expr {$y0 / double($unit)}] [expr {$right / double($unit)}] [expr {$y1 / double($unit)}]]
  }
  return $lines
}

proc lef_rect {rect unit} {
  lassign $rect layer x0 y0 x1 y1
  return [list "      LAYER $layer ;" [format "        RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {$x0 / double($unit)}] [expr {$y0 / double($unit)}] [expr {$x1 / double($unit)}] [expr {$y1 / double($unit)}]]]
}

# the abstract again: the band shapes and joined shapes added to each pin's port, each obstruction that
# covers a metal layer of the band whole replaced by its cut-back rectangles, and the other shapes of
# the band and the openings added to the obstruction
set file [open $::env(VIEW_LEF)]
set lines [split [read $file] "\n"]
close $file
set output {}
set pin ""
set in_port 0
set in_obstruction 0
set layer ""
set pins_extended 0
set supply_segments_written 0
set layers_cut_back {}
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {[lindex $words 0] eq "PORT"} {
    set in_port 1
    set layer ""
  } elseif {$in_port && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$in_port && $pin in {VDD VSS} && $layer eq "M6" && [lindex $words 0] eq "RECT"} {
    lappend output {*}[supply_segments $pin $words $unit]
    incr supply_segments_written
    continue
  } elseif {$in_port && [lindex $words 0] eq "END"} {
    # the port's end: the pin's band shapes go before it
    if {[dict exists $pin_rects $pin]} {
      foreach rect [dict get $pin_rects $pin] {
        lappend output {*}[lef_rect $rect $unit]
      }
      incr pins_extended
    }
    set in_port 0
  } elseif {[lindex $words 0] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$in_obstruction && [lindex $words 0] eq "RECT" && $layer in $metal_layers} {
    lassign [lrange $words 1 4] x0 y0 x1 y1
    set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach value [list $x0 $y0 $x1 $y1] bound $box {
      if {abs(round($value * $unit) - $bound) > 1} {
        error "the obstruction on $layer is not the whole block: $line"
      }
    }
    lappend layers_cut_back $layer
    foreach rect [dict get $cut_back $layer] {
      lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect { expr {$value / double($unit)} }]]
    }
    continue
  } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
    # the obstruction's end: the other shapes go before it
    foreach rect $obstruction_rects {
      lappend output {*}[lmap text [lef_rect $rect $unit] { string range $text 2 end }]
    }
    set in_obstruction 0
  }
  lappend output $line
}
if {!$supply_segments_written} {
  error "the abstract has no M6 supply pin wires to divide"
}
if {[lsort $layers_cut_back] ne [lsort $metal_layers]} {
  error "the abstract has no whole obstruction to cut back on [join $metal_layers {, }], found: $layers_cut_back"
}
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file [join $output "\n"]
close $file
puts "l1d_slice abstract: obstruction on [join $layers_cut_back {, }] cut back to [expr {$band / double($unit)}] um\
  from the south edge and by [join [lmap layer $metal_layers { format "%s %.3f/%.3f" $layer \
  {*}[lmap value [lrange [dict get $clearance $layer] 0 1] { expr {$value / double($unit)} }] }] {, }] um (side/line end)\
  around each pin shape, [join [lmap layer $metal_layers { format "%s %d" $layer [llength [dict get $cut_back $layer]] }] {, }]\
  rectangles; $pins_extended pins with [llength [join [dict values $pin_rects]]] shapes, $joined of them shapes of the\
  pins' nets above the band joined in [expr {$rounds - 1}] rounds; [llength $obstruction_rects] other shapes as obstruction,\
  [llength [join [dict values $filled]]] of them near the openings; $supply_segments_written supply wires in segments"
