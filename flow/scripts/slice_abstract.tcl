read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# the pin edge
# the abstract above covers each routing layer whole, pins included, so a wire of the level above that
# lands on a pin at the south edge touches the obstruction beside and behind the pin, which the
# routing check reports as shorts and spacing misses. the band along the south edge, below the first
# row, holds only the pins' own wires and a few others, so there the abstract gives the drawn shapes
# instead: the wires of each pin's net as part of the pin, and every other shape as obstruction. a pin's
# wire that runs on past the band is given whole, to its real end, and the obstruction above the band
# leaves it a slot of the layer's spacing at its sides and of its end-of-line keep-out beyond its end,
# so that no line end is made where the drawn wire has none.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {round(1.0 * $unit)}]
if {[[$block getCoreArea] yMin] <= $band} {
  error "the pin-edge band of [expr {$band / double($unit)}] um reaches the first row"
}

# a shape clipped to the band, as {layer x0 y0 x1 y1}, or nothing. a pin's shape that reaches past the
# band (whole = 1) is kept whole, and its slot is noted.
set margins [dict create M1 {0.018 0.031} M2 {0.018 0.031} M3 {0.018 0.031} M4 {0.025 0.048} M5 {0.025 0.048} \
  M6 {0.033 0.048}]
set slots [dict create]
# only the layers of the pins and of the vias between them open at the band. M1, M2 and M6 stay whole,
# so that the level above reaches the pins and runs no wire of its own along the band.
set open_layers {M3 V3 M4 V4 M5}
proc band_rect {layer x0 y0 x1 y1 {whole 0}} {
  upvar #0 band band die die margins margins slots slots unit unit open_layers open_layers
  if {$layer ni $open_layers} {
    return {}
  }
  set x0 [expr {max($x0, [$die xMin])}]
  set x1 [expr {min($x1, [$die xMax])}]
  set y0 [expr {max($y0, [$die yMin])}]
  if {$whole && $y1 > $band && $y0 < $band && [dict exists $margins $layer]} {
    lassign [dict get $margins $layer] side end
    set side [expr {round($side * $unit)}]
    set end [expr {round($end * $unit)}]
    dict lappend slots $layer [list [expr {$x0 - $side}] [expr {$x1 + $side}] [expr {$y1 + $end}]]
    return [list [list $layer $x0 $y0 $x1 $y1]]
  }
  set y1 [expr {min($y1, $band)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list [list $layer $x0 $y0 $x1 $y1]]
}

proc via_rects {via x y {whole 0}} {
  set rects {}
  foreach box [$via getBoxes] {
    lappend rects {*}[band_rect [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $whole]
  }
  return $rects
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
set obstruction_rects {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set rects {}
  set whole [dict exists $pin_of_net [$net getName]]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape yMin] >= $band} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "net [$net getName] has a generated via in the pin-edge band"
        }
        lassign [$shape getViaXY] x y
        lappend rects {*}[via_rects $via $x $y $whole]
      } else {
        lappend rects {*}[band_rect [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $whole]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] >= $band} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          error "net [$net getName] has a generated supply via in the pin-edge band"
        }
        lassign [$box getViaXY] x y
        lappend rects {*}[via_rects $via $x $y]
      } else {
        lappend rects {*}[band_rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[dict exists $pin_of_net [$net getName]]} {
    dict lappend pin_rects [dict get $pin_of_net [$net getName]] {*}$rects
  } else {
    lappend obstruction_rects {*}$rects
  }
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

# the abstract again: band shapes added to each pin's port, and each obstruction that covers a routing
# layer whole cut back to the band's top, with the band's other shapes below it
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend routing_layers [$layer getName]
  }
}
set cut_back [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($unit)}] [expr {$band / double($unit)}] \
  [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]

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
set slot_count 0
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
  } elseif {$in_obstruction && [lindex $words 0] eq "RECT" && $layer in $routing_layers && $layer in $open_layers} {
    lassign [lrange $words 1 4] x0 y0 x1 y1
    set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach value [list $x0 $y0 $x1 $y1] bound $box {
      if {abs(round($value * $unit) - $bound) > 1} {
        error "the obstruction on $layer is not the whole block: $line"
      }
    }
    lappend layers_cut_back $layer
    if {![dict exists $slots $layer]} {
      set line "     $cut_back"
    } else {
      # the obstruction above the band, less the slots: one rectangle for each run of x with the same
      # floor, which is the band's top or the highest slot end over that run
      set edges [list [$die xMin] [$die xMax]]
      foreach slot [dict get $slots $layer] {
        lappend edges [expr {max([lindex $slot 0], [$die xMin])}] [expr {min([lindex $slot 1], [$die xMax])}]
      }
      set edges [lsort -integer -unique $edges]
      set runs {}
      foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set floor $band
        foreach slot [dict get $slots $layer] {
          if {[lindex $slot 0] < $right && [lindex $slot 1] > $left} {
            set floor [expr {max($floor, [lindex $slot 2])}]
          }
        }
        if {[llength $runs] && [lindex $runs end 2] == $floor && [lindex $runs end 1] == $left} {
          lset runs end 1 $right
        } else {
          lappend runs [list $left $right $floor]
        }
      }
      foreach run $runs {
        lassign $run left right floor
        if {$floor < [$die yMax]} {
          lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$left / double($unit)}] \
            [expr {$floor / double($unit)}] [expr {$right / double($unit)}] [expr {[$die yMax] / double($unit)}]]
        }
      }
      incr slot_count [llength [dict get $slots $layer]]
      continue
    }
  } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
    # the obstruction's end: the band's other shapes go before it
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
if {![llength $layers_cut_back]} {
  error "the abstract has no obstruction to cut back"
}
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file [join $output "\n"]
close $file
puts "l1d_slice abstract: obstruction on [join $layers_cut_back {, }] cut back to [expr {$band / double($unit)}] um\
  from the south edge; $pins_extended pins with [llength [join [dict values $pin_rects]]] band shapes,\
  [llength $obstruction_rects] other band shapes as obstruction; $slot_count slots for pin wires that run on past the band;\
  $supply_segments_written supply wires in segments"
