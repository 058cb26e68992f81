read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# the abstract above covers M6 and M7 whole, which hides the reserved tracks from the chip's router.
# each reserved track is given back as a slot in the obstruction, wide enough for a minimum-width wire
# on the track at the minimum spacing to both sides. the slot follows the track only where no shape of
# the top comes within that width, and the slices keep their own reserved m6 tracks free inside.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

# reserved m7 tracks over the whole die, every fourth from the fourth as in the floorplan
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_centres {}
for {set index 3} {$index < [llength $m7_tracks]} {incr index 4} {
  lappend m7_centres [lindex $m7_tracks $index]
}

# reserved m6 tracks over each slice row. a slice's local m6 grid has the top's origin, and its local
# track L1D_SLICE_M6_RESERVED + 4 k is reserved; the south row is mirrored about x.
set m6_grid [$block findTrackGrid $m6]
set m6_origin [lindex [$m6_grid getGridY] 0]
set m6_pitch [expr {[lindex [$m6_grid getGridY] 1] - $m6_origin}]
set m6_half [expr {[$m6 getWidth] / 2}]
set m6_centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "l1d_slice"} continue
  set height [$master getHeight]
  set y0 [lindex [$inst getLocation] 1]
  for {set local [expr {$m6_origin + $::env(L1D_SLICE_M6_RESERVED) * $m6_pitch}]} {$local + $m6_half <= $height} \
      {incr local [expr {4 * $m6_pitch}]} {
    lappend m6_centres [expr {[$inst getOrient] eq "MX" ? $y0 + $height - $local : $y0 + $local}]
  }
}
set m6_centres [lsort -integer -unique $m6_centres]
if {![llength $m6_centres] || ![llength $m7_centres]} {
  error "no reserved tracks found: [llength $m6_centres] on M6, [llength $m7_centres] on M7"
}

# the top's own shapes on m6 and m7: wires, vias, supply wires and pins
set shapes [dict create M6 {} M7 {}]
proc add_shape {layer x0 y0 x1 y1} {
  upvar #0 shapes shapes
  set name [$layer getName]
  if {[dict exists $shapes $name]} {
    dict lappend shapes $name [list $x0 $y0 $x1 $y1]
  }
}
proc add_via {via x y} {
  foreach box [$via getBoxes] {
    add_shape [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lassign [$shape getViaXY] x y
        add_via $via $x $y
      } else {
        add_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        add_via $via $x $y
      } else {
        add_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# cells are not looked at shape by shape, so a cell view with geometry on m3 to m7 stops the script
set open_layers {M3 V3 M4 V4 M5 V5 M6 V6 M7}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  if {$name eq "l1d_slice"} continue
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[[$box getTechLayer] getName] in $open_layers} {
      error "cell $name has [[$box getTechLayer] getName] shapes, which the reserved tracks and the pin edge do not allow for"
    }
  }
}

# open runs of each slot: the die's length along the track, less every shape that reaches into the slot,
# with the layer's spacing kept at its ends. a run shorter than a micron is of no use and stays covered.
proc slot_runs {layer pitch centres shapes} {
  global die unit
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set clear [expr {$pitch - [$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set length [expr {$vertical ? [$die yMax] : [$die xMax]}]
  set start [expr {$vertical ? [$die yMin] : [$die xMin]}]
  set blocked [dict create]
  foreach rect $shapes {
    lassign $rect x0 y0 x1 y1
    lassign [expr {$vertical ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] low high along_low along_high
    set index [lsearch -sorted -integer -bisect $centres [expr {$high + $clear - 1}]]
    while {$index >= 0 && [lindex $centres $index] - $clear < $high} {
      set centre [lindex $centres $index]
      if {$centre + $clear > $low} {
        dict lappend blocked $centre [list [expr {$along_low - $spacing}] [expr {$along_high + $spacing}]]
      }
      incr index -1
    }
  }
  set slots {}
  set closed 0
  foreach centre $centres {
    set reach $start
    set runs {}
    set spans [expr {[dict exists $blocked $centre] ? [lsort -integer -index 0 [dict get $blocked $centre]] : {}}]
    lappend spans [list $length $length]
    foreach span $spans {
      lassign $span low high
      if {$low - $reach >= $unit} {
        lappend runs [list $reach $low]
      }
      set reach [expr {max($reach, $high)}]
    }
    if {[dict exists $blocked $centre]} {
      incr closed
    }
    lappend slots [list [expr {$centre - $clear}] [expr {$centre + $clear}] $runs]
  }
  return [list $slots $closed]
}

# the obstruction of a layer as rectangles around its slots: across the track, the bands between slots
# are covered whole, and within a slot's band the stretches between its open runs
proc obstruction_rects {layer slots} {
  global die
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  lassign [expr {$vertical ? [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] : \
    [list [$die yMin] [$die yMax] [$die xMin] [$die xMax]]}] across_start across_end along_start along_end
  set rects {}
  set reach $across_start
  foreach slot $slots {
    lassign $slot low high runs
    if {$low > $reach} {
      lappend rects [list $reach $along_start $low $along_end]
    }
    set along $along_start
    foreach run $runs {
      if {[lindex $run 0] > $along} {
        lappend rects [list $low $along $high [lindex $run 0]]
      }
      set along [lindex $run 1]
    }
    if {$along < $along_end} {
      lappend rects [list $low $along $high $along_end]
    }
    set reach $high
  }
  if {$reach < $across_end} {
    lappend rects [list $reach $along_start $across_end $along_end]
  }
  if {$vertical} {
    return $rects
  }
  return [lmap rect $rects { lassign $rect a b c d; list $b $a $d $c }]
}

set report {}
set layer_rects [dict create]
foreach {layer pitch centres} [list $m6 $m6_pitch $m6_centres $m7 $m7_pitch $m7_centres] {
  set name [$layer getName]
  lassign [slot_runs $layer $pitch $centres [dict get $shapes $name]] slots closed
  dict set layer_rects $name [obstruction_rects $layer $slots]
  set open 0
  foreach slot $slots {
    foreach run [lindex $slot 2] {
      incr open [expr {[lindex $run 1] - [lindex $run 0]}]
    }
  }
  lappend report [format "%s %d reserved tracks, %d with a shape of the top in the slot, %.1f um open in all, %d obstruction rectangles" \
    $name [llength $slots] $closed [expr {$open / double($unit)}] [llength [dict get $layer_rects $name]]]
}

# the pin edge
# the abstract covers the pin layers whole, so a chip wire that lands on a pin runs into the obstruction
# beside and behind it. in a band of 1 um along each edge, m3 to m7 give the drawn shapes instead, as in
# the slice's abstract: the wires of each pin's net as part of the pin and every other shape as
# obstruction. a pin's wire that runs on past the band is given whole, to its real end, and the
# obstruction inside leaves it a slot of the layer's spacing at its sides and of its end-of-line
# keep-out beyond its ends. m1, m2, m8 and m9 stay whole.
set band [expr {round(1.0 * $unit)}]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set bands [dict create \
  west [list $die_x0 $die_y0 [expr {$die_x0 + $band}] $die_y1] \
  east [list [expr {$die_x1 - $band}] $die_y0 $die_x1 $die_y1] \
  south [list $die_x0 $die_y0 $die_x1 [expr {$die_y0 + $band}]] \
  north [list $die_x0 [expr {$die_y1 - $band}] $die_x1 $die_y1]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l1d_slice"} continue
  set box [$inst getBBox]
  dict for {edge area} $bands {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "[$inst getName] reaches into the $edge pin-edge band"
    }
  }
}

# side spacing and end-of-line keep-out in um. the m7 end is its corner spacing.
set margins [dict create M3 {0.018 0.031} M4 {0.025 0.048} M5 {0.025 0.048} M6 {0.033 0.048} M7 {0.033 0.075}]
set edge_slots [dict create]

# a shape's pieces in the bands, as {layer x0 y0 x1 y1}. a pin's wire that runs past a band (whole = 1)
# is kept whole once. a pin's wire whose margins reach past the band gets its slot noted, which also
# keeps the obstruction off a short wire near the band's inner side.
proc edge_rects {layer x0 y0 x1 y1 whole} {
  upvar #0 bands bands margins margins edge_slots edge_slots open_layers open_layers unit unit
  upvar #0 die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  if {$layer ni $open_layers} {
    return {}
  }
  set x0 [expr {max($x0, $die_x0)}]
  set y0 [expr {max($y0, $die_y0)}]
  set x1 [expr {min($x1, $die_x1)}]
  set y1 [expr {min($y1, $die_y1)}]
  set slot {}
  if {$whole && [dict exists $margins $layer]} {
    lassign [lmap value [dict get $margins $layer] { expr {round($value * $unit)} }] side end
    if {$x1 - $x0 > $y1 - $y0} {
      lassign [list $end $side] grow_x grow_y
    } elseif {$x1 - $x0 < $y1 - $y0} {
      lassign [list $side $end] grow_x grow_y
    } else {
      lassign [list $end $end] grow_x grow_y
    }
    set slot [list [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}]]
  }
  set rects {}
  dict for {edge area} $bands {
    lassign $area band_x0 band_y0 band_x1 band_y1
    if {$x0 >= $band_x1 || $x1 <= $band_x0 || $y0 >= $band_y1 || $y1 <= $band_y0} continue
    if {[llength $slot]} {
      lassign $slot slot_x0 slot_y0 slot_x1 slot_y1
      if {$slot_x0 < $band_x0 && $band_x0 > $die_x0 || $slot_x1 > $band_x1 && $band_x1 < $die_x1 || \
          $slot_y0 < $band_y0 && $band_y0 > $die_y0 || $slot_y1 > $band_y1 && $band_y1 < $die_y1} {
        dict lappend edge_slots $layer $slot
      }
      return [list [list $layer $x0 $y0 $x1 $y1]]
    }
    lappend rects [list $layer [expr {max($x0, $band_x0)}] [expr {max($y0, $band_y0)}] \
      [expr {min($x1, $band_x1)}] [expr {min($y1, $band_y1)}]]
  }
  return $rects
}

proc edge_via_rects {via x y whole} {
  set rects {}
  foreach box [$via getBoxes] {
    lappend rects {*}[edge_rects [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $whole]
  }
  return $rects
}

proc near_edge {box} {
  upvar #0 band band die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  expr {[$box xMin] < $die_x0 + $band || [$box xMax] > $die_x1 - $band || \
    [$box yMin] < $die_y0 + $band || [$box yMax] > $die_y1 - $band}
}

# band shapes by pin, and the others
set pin_of_net [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set pin_of_net [$net getName] [$bterm getName]
  }
}
set pin_rects [dict create]
set edge_obstruction {}
foreach net [$block getNets] {
  set rects {}
  set whole [dict exists $pin_of_net [$net getName]]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![near_edge $shape]} continue
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lassign [$shape getViaXY] x y
        lappend rects {*}[edge_via_rects $via $x $y $whole]
      } else {
        lappend rects {*}[edge_rects [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $whole]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![near_edge $box]} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        lappend rects {*}[edge_via_rects $via $x $y 0]
      } else {
        lappend rects {*}[edge_rects [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
      }
    }
  }
  if {$whole} {
    if {[llength $rects]} {
      dict lappend pin_rects [dict get $pin_of_net [$net getName]] {*}$rects
    }
  } else {
    lappend edge_obstruction {*}$rects
  }
}

# rects less cuts, each cut splitting what it meets into the pieces below, above and to its sides
proc subtract_rects {rects cuts} {
  foreach cut $cuts {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    set kept {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
        lappend kept $rect
        continue
      }
      if {$cut_y0 > $y0} {
        lappend kept [list $x0 $y0 $x1 $cut_y0]
      }
      if {$cut_y1 < $y1} {
        lappend kept [list $x0 $cut_y1 $x1 $y1]
      }
      set low [expr {max($y0, $cut_y0)}]
      set high [expr {min($y1, $cut_y1)}]
      if {$cut_x0 > $x0} {
        lappend kept [list $x0 $low $cut_x0 $high]
      }
      if {$cut_x1 < $x1} {
        lappend kept [list $cut_x1 $low $x1 $high]
      }
    }
    set rects $kept
  }
  return $rects
}

# each routing layer's obstruction less the bands and the slots: m3 to m5 from the whole die, m6 and m7
# from the rectangles around the reserved tracks
set die_rect [list [list $die_x0 $die_y0 $die_x1 $die_y1]]
foreach name {M3 M4 M5 M6 M7} {
  set base [expr {[dict exists $layer_rects $name] ? [dict get $layer_rects $name] : $die_rect}]
  set cuts [concat [dict values $bands] [expr {[dict exists $edge_slots $name] ? [dict get $edge_slots $name] : {}}]]
  dict set layer_rects $name [subtract_rects $base $cuts]
}
set slot_count [llength [join [dict values $edge_slots]]]
lappend report [format "pin edge %.1f um: %d pins with %d band shapes, %d other band shapes, %d slots, obstruction rectangles %s" \
  [expr {$band / double($unit)}] [dict size $pin_rects] [llength [join [dict values $pin_rects]]] [llength $edge_obstruction] \
  $slot_count [join [lmap name {M3 M4 M5 M6 M7} { list $name [llength [dict get $layer_rects $name]] }] {, }]]

# the supply straps on m8 and m9, which the supply pins are given as
set straps [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        dict lappend straps $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# the abstract again. the supply pins get the straps in place of what the abstract gave, which was the
# m9 straps and stubs where rails meet the die edge. the signal pins get their band shapes. the
# obstruction of m6 and m7 is given as the rectangles around the slots, each of them at the minimum width
# for spacing, since the chip's wire in a slot lies at the minimum spacing from it. m3 to m5 are given
# as cut back from the bands, and the bands' other shapes close the obstruction.
proc lef_rect {rect} {
  global unit
  format "RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect { expr {$value / double($unit)} }]
}
set file [open $::env(VIEW_LEF)]
set lines [split [read $file] "\n"]
close $file
set output {}
set in_obstruction 0
set layer ""
set replaced {}
set pin ""
set in_port 0
set supply_rects [dict create]
set pins_extended 0
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {[lindex $words 0] eq "PORT"} {
    set in_port 1
  } elseif {$in_port && [lindex $words 0] eq "END"} {
    set in_port 0
    if {[dict exists $pin_rects $pin]} {
      foreach rect [dict get $pin_rects $pin] {
        lappend output "      LAYER [lindex $rect 0] ;" "        [lef_rect [lrange $rect 1 end]]"
      }
      incr pins_extended
    }
    if {$pin in {VDD VSS} && [dict exists $straps $pin]} {
      foreach strap_layer {M8 M9} {
        lappend output "      LAYER $strap_layer ;"
        foreach strap [dict get $straps $pin] {
          if {[lindex $strap 0] eq $strap_layer} {
            lappend output [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value [lrange $strap 1 end] { expr {$value / double($unit)} }]]
            dict incr supply_rects $pin/$strap_layer
          }
        }
      }
    }
  } elseif {$in_port && $pin in {VDD VSS}} {
    continue
  } elseif {[lindex $words 0] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
    set in_obstruction 0
    foreach rect $edge_obstruction {
      lappend output "    LAYER [lindex $rect 0] ;" "     [lef_rect [lrange $rect 1 end]]"
    }
  } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
    if {[dict exists $layer_rects $layer]} {
      if {$layer in {M6 M7}} {
        set width [format %.3f [expr {[[$tech findLayer $layer] getWidth] / double($unit)}]]
        lappend output "    LAYER $layer DESIGNRULEWIDTH $width ;"
      } else {
        lappend output "    LAYER $layer ;"
      }
      foreach rect [dict get $layer_rects $layer] {
        lappend output "     [lef_rect $rect]"
      }
      lappend replaced $layer
      continue
    }
  } elseif {$in_obstruction && [lindex $words 0] eq "RECT" && [dict exists $layer_rects $layer]} {
    continue
  }
  lappend output $line
}
foreach key {VDD/M8 VDD/M9 VSS/M8 VSS/M9} {
  if {![dict exists $supply_rects $key]} {
    error "the abstract has no supply pin shape for $key"
  }
}
lappend report "supply pins [join [lmap {key count} $supply_rects { list $key $count }] {, }] straps"
if {[lsort $replaced] ne {M3 M4 M5 M6 M7}} {
  error "the abstract's obstruction has no whole M3 to M7 layers to replace, found: $replaced"
}
if {$pins_extended != [dict size $pin_rects]} {
  error "band shapes of [dict size $pin_rects] pins, but $pins_extended pins found in the abstract"
}
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file [join $output "\n"]
close $file
puts "l1d abstract: [join $report {; }]"
