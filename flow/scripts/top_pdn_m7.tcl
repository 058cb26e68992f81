set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

# m7 straps
# every fourth m7 track is reserved, which leaves no room beside it for a wire wider than the minimum.
# each strap is three minimum-width wires on tracks 0 to 2 of a group of four, and a group of VDD
# repeats every 20 groups (5.12 um) with VSS halfway between. the grid generator would put cuts on
# neighbouring wires 0.032 um apart, under the V6 and V7 spacing, so the straps and their vias are
# drawn here.
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set track_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set track_origin [lindex $m7_tracks 0]
set half_width [expr {[$m7 getWidth] / 2}]
set group_pitch [expr {4 * $track_pitch}]
set strap_groups 20
# the last groups stop 2 um short of the east edge, where the m8 straps end
set groups [expr {([$die dx] - round(2 * $dbu)) / $group_pitch}]

# m6 shapes that the straps land on
# the grid's own m6 straps in the spine, and the slices' supply pins, three wires a group
proc supply_shapes {block net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc slice_pin_wires {block net_name layer} {
  set wires {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x0 y0
    set height [$master getHeight]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$mirrored} {
          lappend wires [list [expr {$x0 + [$box xMin]}] [expr {$y0 + $height - [$box yMax]}] \
            [expr {$x0 + [$box xMax]}] [expr {$y0 + $height - [$box yMin]}]]
        } else {
          lappend wires [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
            [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
        }
      }
    }
  }
  # the abstract gives each supply wire as abutting segments, which are one wire here
  set merged {}
  foreach wire [lsort -integer -index 1 [lsort -integer -index 3 [lsort -integer -index 0 $wires]]] {
    set last [lindex $merged end]
    if {[llength $merged] && [lindex $wire 1] == [lindex $last 1] && [lindex $wire 3] == [lindex $last 3] &&
        [lindex $wire 0] <= [lindex $last 2]} {
      lset merged end 2 [expr {max([lindex $last 2], [lindex $wire 2])}]
    } else {
      lappend merged $wire
    }
  }
  return $merged
}

# cuts go only on the outer wire of each group, on both layers, so no two lie on neighbouring tracks.
# the wires are taken slice by slice, since slices of one row have wires at the same heights.
proc outer_wires {wires pitch} {
  set outer {}
  set run {}
  foreach wire [lsort -integer -index 0 [lsort -integer -index 1 $wires]] {
    set last [lindex $run end]
    if {[llength $run] && ([lindex $wire 1] - [lindex $last 1] != $pitch || [lindex $wire 0] != [lindex $last 0])} {
      lappend outer [lindex $run 0]
      if {[llength $run] > 2} {
        lappend outer [lindex $run end]
      }
      set run {}
    }
    lappend run $wire
  }
  if {[llength $run]} {
    lappend outer [lindex $run 0]
    if {[llength $run] > 2} {
      lappend outer [lindex $run end]
    }
  }
  return $outer
}

set m6_pitch [[$tech findLayer M6] getPitchY]
set cut_step [expr {round(0.1 * $dbu)}]
# the first VDD group stands one repeat in from the west edge, where the cuts of a group on the
# first track would reach outside the die
foreach {name shift} {VDD 20 VSS 10} {
  set net [$block findNet $name]
  set spine_straps [supply_shapes $block $net $m6]
  set pin_wires [outer_wires [slice_pin_wires $block $name $m6] $m6_pitch]
  set m8_straps [supply_shapes $block $net $m8]
  set swire [odb::dbSWire_create $net ROUTED]
  set wires 0
  set cuts 0
  for {set group $shift} {$group < $groups} {incr group $strap_groups} {
    foreach track {0 1 2} {
      set x [expr {$track_origin + (4 * $group + $track) * $track_pitch}]
      odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax] STRIPE
      incr wires

      # spine: wide m6 straps, with the middle wire's cut one step higher
      foreach strap $spine_straps {
        lassign $strap left bottom right top
        if {$x - $half_width < $left || $x + $half_width > $right || $top - $bottom < 4 * $half_width} {
          continue
        }
        set y [expr {$bottom + $half_width + ($track == 1 ? 2 * $cut_step : $cut_step / 2)}]
        if {$y + $half_width <= $top} {
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          incr cuts
        }
      }

      # slices: outer supply pin wires, from the outer strap wires only
      if {$track != 1} {
        foreach wire $pin_wires {
          lassign $wire left bottom right top
          if {$x - $half_width >= $left && $x + $half_width <= $right} {
            odb::dbSBox_create $swire $via67 $x [expr {($bottom + $top) / 2}] STRIPE
            incr cuts
          }
        }
      }

      # m8: a cut every 0.3 um along the crossing, the middle wire's staggered by half of that
      foreach strap $m8_straps {
        lassign $strap left bottom right top
        if {$x - $half_width < $left || $x + $half_width > $right} {
          continue
        }
        for {set y [expr {$bottom + $cut_step + ($track == 1 ? 3 * $cut_step / 2 : 0)}]} {$y + $cut_step <= $top} {incr y [expr {3 * $cut_step}]} {
          odb::dbSBox_create $swire $via78 $x $y STRIPE
          incr cuts
        }
      }
    }
  }
  puts "l1d: $name $wires M7 wires, $cuts cuts to M6 and M8"
}

# no supply shape may reach into a reserved track
# the reserved m6 tracks run the whole width and the m7 tracks the whole height, so each is known by
# its centre across the wire, and a sorted list of centres finds the nearest one
set centres [dict create $m6 {} $m7 {}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    dict lappend centres $m6 [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box getTechLayer] eq $m7} {
    dict lappend centres $m7 [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
dict for {layer list} $centres {
  dict set centres $layer [lsort -integer $list]
}
set overlaps 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [$via getTopLayer] [$via getBottomLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer [list $m6 $m7] {
        if {$layer ni $layers} {
          continue
        }
        if {$layer eq $m6} {
          lassign [list [$box yMin] [$box yMax]] low high
        } else {
          lassign [list [$box xMin] [$box xMax]] low high
        }
        set list [dict get $centres $layer]
        set index [lsearch -sorted -integer -bisect $list [expr {$high + $half_width - 1}]]
        if {$index >= 0 && [lindex $list $index] - $half_width < $high && [lindex $list $index] + $half_width > $low} {
          incr overlaps
        }
      }
    }
  }
}
if {$overlaps} {
  error "$overlaps supply shapes reach into reserved M6 or M7 tracks"
}

# every shape of both nets must now be joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
