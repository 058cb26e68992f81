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
  puts [expr {$failures ? "ABSTRACT CHECK FAIL $failures" : "ABSTRACT CHECK PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

foreach path [list $::env(LEF) $::env(DEF) $::env(SLICE_LEF)] {
  if {![file exists $path]} {
    verdict inputs 0 "$path is missing"
    finish
  }
}

# the routed top's ports, tracks and slice places, from the head of its DEF
set unit 1000.0
set ports {}
set slices {}
set tracks [dict create]
set handle [open $::env(DEF)]
set section ""
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
    set unit [expr {double($value)}]
  } elseif {[regexp {^TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (M[67]) ;} $line -> axis start count step layer]} {
    dict set tracks $layer$axis [list $start $count $step]
  } elseif {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
  } elseif {[regexp {^END (COMPONENTS|PINS)} $line -> ended]} {
    set section ""
    if {$ended eq "PINS"} break
  } elseif {$section eq "COMPONENTS" && [regexp {^\s+- (\S+) l1d_slice \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)} $line -> name x y orient]} {
    lappend slices [list $name $x $y $orient]
  } elseif {$section eq "PINS" && [regexp {^\s+- (\S+) \+ NET} $line -> name]} {
    if {$name ni {VDD VSS}} {
      lappend ports $name
    }
  }
}
close $handle
if {![llength $ports] || [llength $slices] != 8 || ![dict exists $tracks M7X] || ![dict exists $tracks M6Y]} {
  verdict inputs 0 "[llength $ports] ports, [llength $slices] slices, M7 and M6 tracks [dict keys $tracks] in $::env(DEF)"
  finish
}

# the abstract as the chip's tools read it
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(SLICE_LEF)
read_lef $::env(LEF)
set master [[ord::get_db] findMaster l1d]
if {$master eq "NULL"} {
  verdict pins 0 "no macro l1d in $::env(LEF)"
  finish
}
set tech [ord::get_db_tech]
set lef_unit [expr {double([$tech getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $lef_unit}]
set height [expr {[$master getHeight] / $lef_unit}]

# signal pins: the routed top's ports, each on the edge of its group
set edge_of {lsu_* west wb_* east l2_* north ahb_* south clk_* south rst_* south scan_* south}
set counts [dict create west 0 east 0 north 0 south 0]
set misplaced {}
set names {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend names $name
  set edge ""
  foreach {pattern side} $edge_of {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  set box [$mterm getBBox]
  set left [expr {[$box xMin] / $lef_unit}]
  set right [expr {[$box xMax] / $lef_unit}]
  set bottom [expr {[$box yMin] / $lef_unit}]
  set top [expr {[$box yMax] / $lef_unit}]
  set on [dict create west [expr {$left <= 0.001}] east [expr {$right >= $width - 0.001}] \
    south [expr {$bottom <= 0.001}] north [expr {$top >= $height - 0.001}]]
  if {$edge eq "" || ![dict get $on $edge]} {
    lappend misplaced "$name ($left $bottom $right $top)"
  } else {
    dict incr counts $edge
  }
}
set port_list [lsort $ports]
set name_list [lsort $names]
set missing [lmap port $port_list { if {[lsearch -sorted $name_list $port] >= 0} continue; set port }]
set extra [lmap name $name_list { if {[lsearch -sorted $port_list $name] >= 0} continue; set name }]
verdict pins [expr {![llength $missing] && ![llength $extra] && ![llength $misplaced]}] \
  [format "%d signal pins for %d ports (west %d, east %d, north %d, south %d), %d missing, %d extra, %d off their edge%s" \
    [llength $names] [llength $ports] {*}[dict values $counts] [llength $missing] [llength $extra] [llength $misplaced] \
    [expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]]

# supply pins on the m8 and m9 straps
set supply {}
foreach name {VDD VSS} {
  set mterm [$master findMTerm $name]
  set layers [dict create]
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  set ok [expr {[dict exists $layers M8] && [dict exists $layers M9] && [dict size $layers] == 2}]
  verdict supply_$name $ok "shapes by layer: [expr {[dict size $layers] ? $layers : {none}}]"
}

# reserved tracks: every fourth m7 track from the fourth over the whole die, and over each slice the
# m6 tracks at the slice's own grid origin plus four pitches k. a track is open when no obstruction
# comes within the minimum spacing of a minimum-width wire on it.
proc reserved_bands {layer centres low high} {
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  lmap centre $centres { list [expr {$centre - $half}] [expr {$centre + $half}] $low $high }
}
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set die_x [expr {round($width * $unit)}]
set die_y [expr {round($height * $unit)}]
lassign [dict get $tracks M7X] start count step
set m7_centres {}
for {set index 3} {$index < $count} {incr index 4} {
  lappend m7_centres [expr {$start + $index * $step}]
}
set m7_bands [reserved_bands $m7 $m7_centres 0 $die_y]
lassign [dict get $tracks M6Y] m6_origin count m6_step
set slice_master [[ord::get_db] findMaster l1d_slice]
set slice_height [expr {round([$slice_master getHeight] / $lef_unit * $unit)}]
set slice_width [expr {round([$slice_master getWidth] / $lef_unit * $unit)}]
set m6_bands {}
foreach slice $slices {
  lassign $slice name x y orient
  set centres {}
  for {set local $m6_origin} {$local + [$m6 getWidth] / 2 <= $slice_height} {incr local [expr {4 * $m6_step}]} {
    lappend centres [expr {$orient eq "FS" ? $y + $slice_height - $local : $y + $local}]
  }
  lappend m6_bands {*}[reserved_bands $m6 $centres $x [expr {$x + $slice_width}]]
}

# obstruction shapes, in the DEF's units
set obstructions [dict create M6 {} M7 {}]
foreach box [$master getObstructions] {
  set name [[$box getTechLayer] getName]
  if {[dict exists $obstructions $name]} {
    dict lappend obstructions $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      { expr {round($value / $lef_unit * $unit)} }]
  }
}
proc covered {bands rects vertical} {
  set bands [lsort -integer -index 0 $bands]
  set lows [lmap band $bands { lindex $band 0 }]
  set hits {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lassign [expr {$vertical ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] low high along_low along_high
    set index [lsearch -sorted -integer -bisect $lows [expr {$high - 1}]]
    while {$index >= 0} {
      lassign [lindex $bands $index] band_low band_high band_start band_end
      # every band of a layer has the same width, so the ones further down lie lower still
      if {$band_high <= $low} break
      if {$band_high > $low && $along_low < $band_end && $along_high > $band_start} {
        lappend hits [list $rect [expr {($band_low + $band_high) / 2}]]
      }
      incr index -1
    }
  }
  return $hits
}
foreach {name bands vertical} [list M7 $m7_bands 1 M6 $m6_bands 0] {
  set rects [dict get $obstructions $name]
  set hits [covered $bands $rects $vertical]
  set examples [lmap hit [lrange $hits 0 2] {
    format "(%s) on the track at %.3f um" [join [lmap value [lindex $hit 0] { format %.3f [expr {$value / $unit}] }]] \
      [expr {[lindex $hit 1] / $unit}]
  }]
  verdict reserved_$name [expr {[llength $bands] > 0 && [llength $rects] > 0 && ![llength $hits]}] \
    [format "%d of %d obstruction shapes cover one of %d reserved tracks%s" [llength $hits] [llength $rects] [llength $bands] \
      [expr {[llength $examples] ? ": [join $examples {, }]" : ""}]]
}

# m1, m2, m8 and m9 stay covered whole, and m3 to m5 inside the 1 um pin-edge band but for the slots of
# the pins' wires, which take well under 1% of the area
set whole {}
set band [expr {round(1.0 * $lef_unit)}]
set inner_x0 $band
set inner_y0 $band
set inner_x1 [expr {[$master getWidth] - $band}]
set inner_y1 [expr {[$master getHeight] - $band}]
set inner [dict create M3 0 M4 0 M5 0]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING" && $name ni {M6 M7} && [$box xMin] <= 0 && [$box yMin] <= 0 && \
      [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend whole $name
  }
  if {[dict exists $inner $name]} {
    set dx [expr {min([$box xMax], $inner_x1) - max([$box xMin], $inner_x0)}]
    set dy [expr {min([$box yMax], $inner_y1) - max([$box yMin], $inner_y0)}]
    if {$dx > 0 && $dy > 0} {
      dict set inner $name [expr {[dict get $inner $name] + double($dx) * $dy}]
    }
  }
}
set whole [lsort -unique $whole]
verdict covered_layers [expr {$whole eq [lsort {M1 M2 M8 M9}]}] "layers covered whole: $whole"
set inner_area [expr {double($inner_x1 - $inner_x0) * ($inner_y1 - $inner_y0)}]
set shares [dict map {name area} $inner { expr {$area / $inner_area} }]
set ok 1
dict for {name share} $shares {
  if {$share < 0.99 || $share > 1.000001} {
    set ok 0
  }
}
verdict covered_inside $ok "share of the die inside the band covered: [join [dict values [dict map {name share} $shares { format "%s %.4f" $name $share }]] {, }]"

# pin edge: no obstruction on a signal pin's layer overlaps or touches one of its shapes, or comes within
# the layer's spacing of it, corner to corner measured straight. obstructions are binned by 4 um.
set bin [expr {round(4 * $lef_unit)}]
set binned [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend binned $layer,$bx,$by $rect
    }
  }
}
set pin_shapes 0
set near {}
set hit_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      set spacing [$layer getSpacing]
      incr pin_shapes
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      for {set bx [expr {($x0 - $spacing) / $bin}]} {$bx <= ($x1 + $spacing) / $bin} {incr bx} {
        for {set by [expr {($y0 - $spacing) / $bin}]} {$by <= ($y1 + $spacing) / $bin} {incr by} {
          if {![dict exists $binned $name,$bx,$by]} continue
          foreach rect [dict get $binned $name,$bx,$by] {
            lassign $rect ox0 oy0 ox1 oy1
            set dx [expr {max($ox0 - $x1, $x0 - $ox1, 0)}]
            set dy [expr {max($oy0 - $y1, $y0 - $oy1, 0)}]
            if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
              dict set near "$name $rect" [$mterm getName]
              dict set hit_pins [$mterm getName] 1
            }
          }
        }
      }
    }
  }
}
set examples [lmap {key pin} [lrange $near 0 5] {
  lassign $key name ox0 oy0 ox1 oy1
  format "%s (%s) by %s" $name [join [lmap value [list $ox0 $oy0 $ox1 $oy1] { format %.3f [expr {$value / $lef_unit}] }]] $pin
}]
verdict pin_edge [expr {$pin_shapes > 0 && ![dict size $near]}] \
  [format "%d obstruction shapes within the layer's spacing of %d of %d signal pins (%d pin shapes)%s" \
    [dict size $near] [dict size $hit_pins] [llength $names] $pin_shapes \
    [expr {[llength $examples] ? ": [join $examples {, }]" : ""}]]
finish
