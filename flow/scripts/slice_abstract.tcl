read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# the pin edge
# the abstract above covers each layer whole, pins included, so a wire of the level above that lands
# on a pin stub would touch the obstruction beside and behind it. the slice routes nothing of its own
# in the band along the south edge, and on the pin layer nothing within its spacing of a stub or
# SLICE_PIN_END_GAP past a stub's end, up to a track pitch beyond the longest stub's gap
# (slice_pin_edge.tcl). so each obstruction starts at SLICE_PIN_OPEN, and on the pin layer keeps a
# track pitch from each stub's sides and SLICE_PIN_END_GAP from its end. every obstruction stands for
# wires of the layer's least width, which DESIGNRULEWIDTH states, since the level above would otherwise
# keep the wide-metal spacing from it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set open [expr {round($::env(SLICE_PIN_OPEN) * $unit)}]
set length [expr {round($::env(SLICE_PIN_LENGTH) * $unit)}]
set gap [expr {round($::env(SLICE_PIN_END_GAP) * $unit)}]

# stubs by layer. the via by which the router leaves a stub overhangs its end a little, so each pin's
# shape in the abstract reaches over the metal of its own net that touches the stub, which must end
# short of the stub's gap.
set stubs [dict create]
set pin_rects [dict create]
set shape [odb::dbShape]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      dict lappend stubs [$layer getName] [list $left $right $top]
      set wire [[$bterm getNet] getWire]
      if {$wire eq "NULL"} {
        error "pin [$bterm getName] has no wire"
      }
      set rects {}
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          foreach via_box [[$shape getTechVia] getBoxes] {
            if {[$via_box getTechLayer] eq $layer} {
              lappend rects [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] \
                [expr {$y + [$via_box yMax]}]]
            }
          }
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      set reach $top
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 > $right || $x1 < $left || $y0 > $top} continue
        if {$x0 < $left || $x1 > $right || $y1 > $top + $gap - [$layer getSpacing]} {
          error "the wire of pin [$bterm getName] leaves its stub at ([join $rect { }])"
        }
        set reach [expr {max($reach, $y1)}]
      }
      dict set pin_rects [$bterm getName] [list [$layer getName] $left $bottom $right $reach]
    }
  }
}
set band_end [expr {$length + $gap + [[$tech findLayer [lindex [dict keys $stubs] 0]] getPitch]}]
if {[[$block getCoreArea] yMin] <= $band_end} {
  error "the pin edge of [expr {$band_end / double($unit)}] um reaches the first row"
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

# the abstract again: the supply pins in segments, and one obstruction a layer, with the cut layers from
# V1 to V5 added
set obstruction_layers {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "CUT" && [regexp {^V[1-5]$} $name]} {
    lappend obstruction_layers $name
  }
}
proc um {value} {
  global unit
  format %.3f [expr {$value / double($unit)}]
}

proc obstruction {name} {
  global tech die open stubs
  set layer [$tech findLayer $name]
  set lines [list "    LAYER $name ;"]
  if {[$layer getType] eq "ROUTING"} {
    set lines [list "    LAYER $name DESIGNRULEWIDTH [um [$layer getWidth]] ;"]
  }
  if {![dict exists $stubs $name]} {
    lappend lines "     RECT  [um [$die xMin]] [um $open] [um [$die xMax]] [um [$die yMax]] ;"
    return $lines
  }

  # a pin layer: whole above the band, beside the stubs a track pitch off, and above each stub's gap
  global gap band_end
  lappend lines "     RECT  [um [$die xMin]] [um $band_end] [um [$die xMax]] [um [$die yMax]] ;"
  set side [$layer getPitch]
  set spacing [$layer getSpacing]
  set left [$die xMin]
  foreach stub [lsort -integer -index 0 [dict get $stubs $name]] {
    lassign $stub stub_left stub_right stub_top
    if {$stub_left - $side > $left} {
      lappend lines "     RECT  [um $left] [um $open] [um [expr {$stub_left - $side}]] [um $band_end] ;"
    }
    lappend lines "     RECT  [um [expr {$stub_left - $spacing}]] [um [expr {$stub_top + $gap}]] [um [expr {$stub_right + $spacing}]] [um $band_end] ;"
    set left [expr {max($left, $stub_right + $side)}]
  }
  if {$left < [$die xMax]} {
    lappend lines "     RECT  [um $left] [um $open] [um [$die xMax]] [um $band_end] ;"
  }
  return $lines
}

set file [open $::env(VIEW_LEF)]
set lines [split [read $file] "\n"]
close $file
set output {}
set pin ""
set in_port 0
set in_obstruction 0
set layer ""
set supply_segments_written 0
set pins_written 0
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
  } elseif {$in_port && [dict exists $pin_rects $pin] && $layer eq [lindex [dict get $pin_rects $pin] 0] && [lindex $words 0] eq "RECT"} {
    lappend output [format "        RECT  %s ;" [join [lmap value [lrange [dict get $pin_rects $pin] 1 end] { um $value }]]]
    incr pins_written
    continue
  } elseif {$in_port && [lindex $words 0] eq "END"} {
    set in_port 0
  } elseif {[lindex $words 0] eq "OBS"} {
    set in_obstruction 1
    set layer ""
  } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
    set type [[$tech findLayer $layer] getType]
    if {$type in {ROUTING CUT}} {
      if {$layer ni $layers_cut_back} {
        lappend output {*}[obstruction $layer]
        lappend layers_cut_back $layer
      }
      continue
    }
  } elseif {$in_obstruction && [lindex $words 0] eq "RECT" && [[$tech findLayer $layer] getType] in {ROUTING CUT}} {
    lassign [lrange $words 1 4] x0 y0 x1 y1
    foreach value [list $x0 $y0 $x1 $y1] bound [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
      if {abs(round($value * $unit) - $bound) > 1} {
        error "the obstruction on $layer is not the whole block: $line"
      }
    }
    continue
  } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
    foreach name $obstruction_layers {
      if {$name ni $layers_cut_back} {
        lappend output {*}[obstruction $name]
        lappend layers_cut_back $name
      }
    }
    set in_obstruction 0
  }
  lappend output $line
}
if {$pins_written != [dict size $pin_rects]} {
  error "$pins_written of [dict size $pin_rects] signal pin shapes written"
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
puts "l1d_slice abstract: obstruction from [um $open] um on [join [lsearch -all -inline -not -regexp $layers_cut_back [join [dict keys $stubs] |]] {, }],\
  and on the pin layer [join [dict keys $stubs] {, }] a track pitch beside each stub, [um $gap] um past its end and whole from [um $band_end] um;\
  $supply_segments_written supply wires in segments"
