set level $::env(LEVEL)
set def_file $::env(DEF)
set report_file $::env(REPORT)
set pending_file $::env(PENDING)
set platform $::env(FLOW_HOME)/platforms/asap7

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
if {$level eq "l1d"} {
  read_lef $::env(SLICE_LEF)
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failures 0
set lines {}
set pending {}

proc verdict {item ok detail {miss ""}} {
  global failures lines pending level
  set line [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  puts $line
  lappend lines $line
  if {!$ok} {
    incr failures
    lappend pending [format "%-32s %s" rulecheck_${level}_$item [expr {$miss eq "" ? $detail : $miss}]]
  }
}

proc um {value} {
  global unit
  format %.3f [expr {$value / $unit}]
}

# level rules: trunk layers, the reserved layer and the phase of its reserved tracks in the grid
if {$level eq "l1d_slice"} {
  set trunk_layers {M5 M6}
  set clock_ports {clk_core}
  set reserved_layer M6
  set reserved_phase 0
} elseif {$level eq "l1d"} {
  set trunk_layers {M6 M7}
  set clock_ports {clk_core clk_fabric}
  set reserved_layer M7
  set reserved_phase 3
} else {
  puts "FAIL level: no rules for $level"
  exit 1
}

# pin access climbs from the cell pin to the trunk layers through M2 to M4, and the router may set each
# via a few tracks (0.036 to 0.048 um pitch) off the one below or land the stack beside the pin. 1 um
# covers that and stays well below the span of one tree level, which is tens of um.
set access [expr {round(1.0 * $unit)}]

# clock network, traced from the clock ports through buffers, inverters and clock gates
proc tree_output {inst pin} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
    return [[$inst findITerm Y] getNet]
  }
  if {[string match ICG* $master] && $pin eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

set missing_ports {}
set pending_nets {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend missing_ports $port
  } else {
    lappend pending_nets [$bterm getNet]
  }
}
set trunks {}
set leaves 0
set seen [dict create]
while {[llength $pending_nets]} {
  set net [lindex $pending_nets 0]
  set pending_nets [lrange $pending_nets 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set feeds_tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [tree_output $inst [[$iterm getMTerm] getName]]
    if {$output ne "NULL"} {
      set feeds_tree 1
      lappend pending_nets $output
    } elseif {[[$inst getMaster] getName] eq "l1d_slice"} {
      # a slice clock pin is the root of the slice's own tree, so the net that feeds it is a trunk
      set feeds_tree 1
    }
  }
  if {$feeds_tree} {
    lappend trunks $net
  } else {
    incr leaves
  }
}

# trunk wires below the trunk layers, except pin access. a shape counts as pin access when every point
# of it lies within the access distance of one of the net's pins, which lets a short net between two
# close pins pass along its whole length.
proc near_pin {box pins} {
  global access
  set along_x [expr {[$box xMax] - [$box xMin] >= [$box yMax] - [$box yMin]}]
  if {$along_x} {
    lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] start end cross_low cross_high
  } else {
    lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] start end cross_low cross_high
  }
  set covered {}
  foreach pin $pins {
    lassign $pin left bottom right top
    if {$along_x} {
      lassign [list $left $right $bottom $top] low high side_low side_high
    } else {
      lassign [list $bottom $top $left $right] low high side_low side_high
    }
    if {$cross_low >= $side_low - $access && $cross_high <= $side_high + $access} {
      lappend covered [list [expr {$low - $access}] [expr {$high + $access}]]
    }
  }
  set reach $start
  foreach span [lsort -integer -index 0 $covered] {
    if {[lindex $span 0] > $reach} break
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  expr {$reach >= $end}
}

set low_shapes 0
set access_shapes 0
set unrouted {}
set examples {}
set path [odb::dbWirePathItr]
set route [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  $path begin $wire
  while {[$path getNextPath $route]} {
    while {[$path getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set name [$via getName]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
        set name [lindex $layers 0]
      }
      set low 0
      foreach layer $layers {
        if {$layer ni $trunk_layers} {
          set low 1
        }
      }
      if {!$low} continue
      if {[near_pin $shape $pins]} {
        incr access_shapes
        continue
      }
      incr low_shapes
      if {[llength $examples] < 20} {
        lappend examples [format "  %s %s (%s %s) to (%s %s)" [$net getName] $name \
          [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
      }
    }
  }
}
set clock_ok [expr {![llength $missing_ports] && [llength $trunks] > 0 && ![llength $unrouted] && $low_shapes == 0}]
set detail "$low_shapes trunk shapes below [lindex $trunk_layers 0] outside pin access, on [llength $trunks] trunk nets ($access_shapes within [um $access] um of a pin, $leaves leaf nets)"
if {[llength $missing_ports]} {
  append detail ", no clock net on [join $missing_ports {, }]"
}
if {[llength $unrouted]} {
  append detail ", [llength $unrouted] trunk nets without wires"
}
if {![llength $trunks]} {
  append detail ", no trunk found"
}
set miss "$low_shapes clock trunk shapes below [lindex $trunk_layers 0] outside pin access"
if {[llength $unrouted] || [llength $missing_ports] || ![llength $trunks]} {
  append miss ",[lindex [split $detail ,] end]"
}
verdict clock_trunk $clock_ok $detail $miss
set clock_examples $examples

# reserved tracks: every fourth track of the grid from the level's phase
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set tracks {}
if {$grid ne "NULL"} {
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
}
set reserved {}
for {set index $reserved_phase} {$index < [llength $tracks]} {incr index 4} {
  lappend reserved [lindex $tracks $index]
}
set reserved [lsort -integer $reserved]
set half [expr {[$layer getWidth] / 2}]

# routing obstructions the floorplan put on them, where the database still holds them
set held 0
set stray 0
set reserved_set [dict create]
foreach centre $reserved {
  dict set reserved_set $centre 1
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} continue
  set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  if {[dict exists $reserved_set $centre]} {
    incr held
  } else {
    incr stray
  }
}

# shapes crossing a reserved track's centre band
proc band_hits {left bottom right top} {
  global horizontal reserved half
  if {$horizontal} {
    set low $bottom
    set high $top
  } else {
    set low $left
    set high $right
  }
  set hits 0
  set index [lsearch -sorted -integer -bisect $reserved [expr {$high + $half - 1}]]
  while {$index >= 0 && [lindex $reserved $index] > $low - $half} {
    incr hits
    incr index -1
  }
  return $hits
}

set on_track 0
set examples {}
proc record_hit {net kind left bottom right top} {
  global on_track examples
  set hits [band_hits $left $bottom $right $top]
  if {$hits} {
    incr on_track
    if {[llength $examples] < 20} {
      lappend examples [format "  %s %s (%s %s) to (%s %s)" $net $kind [um $left] [um $bottom] [um $right] [um $top]]
    }
  }
}

foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path begin $wire
    while {[$path getNextPath $route]} {
      while {[$path getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              record_hit $name [$via getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }
          }
        } elseif {[$shape getTechLayer] eq $layer} {
          record_hit $name wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$via eq "NULL"} continue
        lassign [$box getViaXY] x y
        foreach cut [$via getBoxes] {
          if {[$cut getTechLayer] eq $layer} {
            record_hit $name "supply via" [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        record_hit $name "supply wire" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        record_hit [$bterm getName] pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# cell and macro views are not placed shape by shape here, so any with geometry on the layer fails
set views_on_layer {}
set used [dict create]
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $used {
  set found 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set found 1
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      set found 1
    }
  }
  if {$found} {
    lappend views_on_layer $name
  }
}

if {[llength $tracks] < 2} {
  set reserved {}
  set detail "no $reserved_layer track grid in the database"
} else {
  set detail [format "%d shapes on %d reserved %s tracks at %s + %s k um (%d held by routing obstructions, %d obstructions off them)" \
    $on_track [llength $reserved] $reserved_layer [um [lindex $reserved 0]] [um [expr {4 * ([lindex $tracks 1] - [lindex $tracks 0])}]] $held $stray]
}
if {[llength $views_on_layer]} {
  append detail ", views with $reserved_layer shapes not checked: [join $views_on_layer {, }]"
}
set track_ok [expr {[llength $reserved] > 0 && $on_track == 0 && $stray == 0 && ![llength $views_on_layer]}]
verdict reserved_tracks $track_ok $detail "$on_track shapes on reserved $reserved_layer tracks"
set track_examples $examples

# padding: a free site beside every cell with five or more signal pins, within its row
set site_width 0
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  set site_width [[$row getSite] getWidth]
}
set occupants [dict create]
set widest 0
set blocks {}
set padded {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {![$master isCore]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  # fillers, decaps and taps have no signal pins and leave the site free for routing
  if {$signals == 0} continue
  dict lappend occupants [$box yMin] [list [$box xMin] [$box xMax]]
  set widest [expr {max($widest, [$box getDX])}]
  if {$signals >= 5} {
    lappend padded [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set lefts [dict create]
dict for {y spans} $occupants {
  set spans [lsort -integer -index 0 $spans]
  dict set occupants $y $spans
  dict set lefts $y [lmap span $spans { lindex $span 0 }]
}

proc site_free {left bottom right top} {
  global rows occupants lefts widest blocks
  set in_row 0
  if {[dict exists $rows $bottom]} {
    foreach span [dict get $rows $bottom] {
      if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
        set in_row 1
      }
    }
  }
  if {!$in_row} {
    return 0
  }
  set spans [dict get $occupants $bottom]
  set index [lsearch -sorted -integer -bisect [dict get $lefts $bottom] [expr {$right - 1}]]
  while {$index >= 0 && [lindex $spans $index 0] > $left - $widest} {
    if {[lindex $spans $index 1] > $left} {
      return 0
    }
    incr index -1
  }
  foreach box $blocks {
    lassign $box block_left block_bottom block_right block_top
    if {$left < $block_right && $right > $block_left && $bottom < $block_top && $top > $block_bottom} {
      return 0
    }
  }
  return 1
}

set unpadded 0
set examples {}
foreach cell $padded {
  lassign $cell name left bottom right top
  set sides {}
  if {![site_free [expr {$left - $site_width}] $bottom $left $top]} {
    lappend sides left
  }
  if {![site_free $right $bottom [expr {$right + $site_width}] $top]} {
    lappend sides right
  }
  if {[llength $sides]} {
    incr unpadded
    if {[llength $examples] < 20} {
      lappend examples [format "  %s at (%s %s), no free site %s" $name [um $left] [um $bottom] [join $sides " or "]]
    }
  }
}
verdict padding [expr {$site_width > 0 && [llength $padded] > 0 && $unpadded == 0}] \
  "$unpadded of [llength $padded] cells with five or more signal pins lack a free [um $site_width] um site beside them" \
  "$unpadded cells with five or more signal pins lack a free site beside them"
set padding_examples $examples

# barred cells: every master that the flow's list bars, unless the list gives a reason for it
set barred_file [expr {[info exists ::env(BARRED_CELLS)] ? $::env(BARRED_CELLS) : "flow/barred_cells.txt"}]
set bars {}
set allows {}
if {[file readable $barred_file]} {
  set handle [open $barred_file]
  foreach row [split [read $handle] \n] {
    set words [regexp -inline -all {\S+} $row]
    switch -- [lindex $words 0] {
      bar { lappend bars [lindex $words 1] }
      allow {
        if {[llength $words] < 3} {
          error "$barred_file: no reason given for [lindex $words 1]"
        }
        lappend allows [lindex $words 1]
      }
    }
  }
  close $handle
}
set barred [dict create]
set allowed [dict create]
set barred_examples {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set matched 0
  foreach pattern $bars {
    if {[string match $pattern $name]} {
      set matched 1
      break
    }
  }
  if {!$matched} continue
  set reason ""
  foreach pattern $allows {
    if {[string match $pattern $name]} {
      set reason $pattern
      break
    }
  }
  if {$reason ne ""} {
    dict incr allowed $reason
    continue
  }
  regsub {_ASAP7.*} $name {} family
  dict incr barred $family
  if {[llength $barred_examples] < 20} {
    lappend barred_examples "  [$inst getName] $name"
  }
}
set barred_count [tcl::mathop::+ 0 {*}[dict values $barred]]
verdict barred_cells [expr {[llength $bars] > 0 && $barred_count == 0}] \
  [format "%d barred cells without a reason in %s%s; with a reason: %s" $barred_count $barred_file \
    [expr {$barred_count ? " ([join [lmap {family count} $barred { format "%s %d" $family $count }] {, }])" : ""}] \
    [expr {[dict size $allowed] ? [join [lmap {pattern count} $allowed { format "%s %d" $pattern $count }] {, }] : "none"}]] \
  "$barred_count barred cells without a reason in $barred_file"

# report
set report [open $report_file w]
puts $report "rule check of $level on $def_file"
puts $report ""
foreach line $lines {
  puts $report $line
}
foreach {title examples} [list "clock trunk shapes below [lindex $trunk_layers 0]" $clock_examples \
    "shapes on reserved $reserved_layer tracks" $track_examples "cells without padding" $padding_examples \
    "barred cells without a reason" $barred_examples] {
  if {[llength $examples]} {
    puts $report ""
    puts $report "first $title:"
    puts $report [join $examples \n]
  }
}
close $report

# pending rows of this level replace its earlier ones
set kept {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach row [split [read -nonewline $handle] \n] {
    if {![regexp "^rulecheck_${level}_(clock_trunk|reserved_tracks|padding|barred_cells|database)\\s" $row]} {
      lappend kept $row
    }
  }
  close $handle
}
file mkdir [file dirname $pending_file]
set handle [open $pending_file w]
foreach row [concat $kept $pending] {
  puts $handle $row
}
close $handle

puts [expr {$failures ? "RULE CHECK $level FAIL $failures" : "RULE CHECK $level PASS"}]
exit [expr {$failures ? 1 : 0}]
