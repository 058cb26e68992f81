set level $::env(LEVEL)
set def_file $::env(DEF)
set config_file $::env(CONFIG)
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
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $unit}]
set die_height [expr {[$die dy] / $unit}]
set failures 0

proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  global unit
  expr {$value / $unit}
}

# flow settings, as make would read them
proc setting {name} {
  global config_file
  set value [exec make -s --no-print-directory -f $config_file --eval "print-setting: ; @echo \$($name)" print-setting FLOW_HOME=$::env(FLOW_HOME)]
  string trim $value
}

# instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# utilization of the rows outside the macros
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 0}]

if {$level eq "l1d_slice"} {
  # outline
  set ratio [expr {$die_height / $die_width}]
  verdict outline [expr {abs($ratio - 2.0) < 0.01}] [format "%.3f x %.3f um, height over width %.4f" $die_width $die_height $ratio]

  # reserved-track phase needs a height of whole groups of four M6 tracks
  set groups [expr {$die_height / 0.256}]
  verdict height_grid [expr {abs($groups - round($groups)) < 1e-6}] [format "%.3f um is %.4f groups of four M6 tracks" $die_height $groups]

  # utilization of the core by cells and macros, 50% at the floorplan
  # the core is the flow's setting, since the rows under the macros are removed
  lassign [setting CORE_AREA] core_left core_bottom core_right core_top
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
  }
  set core_utilization [expr {($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
  verdict utilization [expr {$core_utilization >= 0.45 && $core_utilization <= 0.65}] \
    [format "%.1f%% of the core with macros (cells %.0f, macros %.0f um2), %.1f%% of the rows" [expr {100 * $core_utilization}] $cell_area $macro_area [expr {100 * $utilization}]]

  # macros
  set data {}
  set tag {}
  foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {$name eq "fakeram_256x128"} {
      lappend data [list [um [lindex [$inst getLocation] 0]] $inst]
    } elseif {$name eq "fakeram_32x46"} {
      lappend tag [list [um [lindex [$inst getLocation] 0]] $inst]
    }
  }
  verdict macro_count [expr {[llength $data] == 4 && [llength $tag] == 4}] "[llength $data] data and [llength $tag] tag macros"
  set data [lmap entry [lsort -real -index 0 $data] { lindex $entry 1 }]
  set tag [lmap entry [lsort -real -index 0 $tag] { lindex $entry 1 }]

  # data macros in mirrored pairs, each pair facing one channel, address and control pins south
  set orients [lmap inst $data { $inst getOrient }]
  verdict data_orientation [expr {$orients eq {R180 MX R180 MX}}] "west to east: $orients"
  set north_ok 1
  foreach inst $data {
    set box [$inst getBBox]
    if {[um [$box yMin]] < $die_height / 2} {
      set north_ok 0
    }
  }
  verdict data_north $north_ok "every data macro in the north half"

  # tag macros just south of their data macro, on its pin side
  set tag_ok 1
  foreach data_inst $data tag_inst $tag {
    set data_box [$data_inst getBBox]
    set tag_box [$tag_inst getBBox]
    set gap [um [expr {[$data_box yMin] - [$tag_box yMax]}]]
    if {$gap < 0 || $gap > 2.0 || [$tag_inst getOrient] ne [$data_inst getOrient]} {
      set tag_ok 0
    }
    if {[$data_inst getOrient] eq "R180" && [$tag_box xMax] != [$data_box xMax]} {
      if {abs([um [expr {[$tag_box xMax] - [$data_box xMax]}]]) > 0.06} {
        set tag_ok 0
      }
    }
    if {[$data_inst getOrient] eq "MX" && abs([um [expr {[$tag_box xMin] - [$data_box xMin]}]]) > 0.06} {
      set tag_ok 0
    }
  }
  verdict tag_beside_pins $tag_ok "each tag macro within 2 um south of its data macro, on the pin side"

  # keep-outs: no cell within the halo of a macro
  set halo [expr {round([lindex [setting MACRO_PLACE_HALO] 0] * $unit)}]
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
          [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
        incr intruders
      }
    }
  }
  verdict keep_out [expr {$intruders == 0}] "$intruders cells within [um $halo] um of a macro"

  # pins: all on the south edge, clock in the middle, request and fill west of it
  set off_edge {}
  set misplaced {}
  set clock_x -1
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set name [$bterm getName]
    if {[$box yMin] != [$die yMin]} {
      lappend off_edge $name
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$name eq "clk_core"} {
      set clock_x $x
    }
    set west($name) $x
  }
  verdict pins_south [expr {![llength $off_edge]}] "[llength $off_edge] signal pins off the south edge [lrange $off_edge 0 4]"
  verdict clock_pin_middle [expr {abs($clock_x - $die_width / 2) < 1.0}] [format "clk_core at x = %.3f um of %.3f" $clock_x $die_width]
  foreach name [array names west] {
    set western [expr {[string match req_* $name] || [string match fill_* $name]}]
    if {$name ne "clk_core" && $western != ($west($name) < $clock_x)} {
      lappend misplaced $name
    }
  }
  verdict pin_groups [expr {![llength $misplaced]}] "[llength $misplaced] pins on the wrong side of the clock [lrange $misplaced 0 4]"

  # reserved M6 tracks: every fourth track, from the first, covered across the die
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set reserved [lsort -integer -unique $reserved]
  set expected [expr {int(ceil(([$die yMax] - 16) / 256.0))}]
  set phase_ok [expr {[llength $reserved] == $expected}]
  foreach y $reserved {
    if {($y - 16) % 256 != 0} {
      set phase_ok 0
    }
  }
  verdict reserved_tracks $phase_ok "[llength $reserved] M6 tracks held free of $expected expected, at 0.016 + 0.256 k um"

  # routing layers and supply
  verdict routing_layers [expr {[setting MAX_ROUTING_LAYER] eq "M6" && [setting MIN_CLK_ROUTING_LAYER] eq "M5"}] \
    "signals to [setting MAX_ROUTING_LAYER], clock trunks from [setting MIN_CLK_ROUTING_LAYER]"
  set high_supply 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
          incr high_supply
        }
      }
    }
  }
  verdict supply_layers [expr {$high_supply == 0}] "$high_supply supply shapes above M6"
}

if {$level eq "l1d"} {
  # eight slices in two rows of four, the south row mirrored about x
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "l1d_slice"} {
      set box [$inst getBBox]
      lappend slices [list [um [$box xMin]] [um [$box yMin]] $inst]
    }
  }
  verdict slice_count [expr {[llength $slices] == 8}] "[llength $slices] slices"
  set rows [lsort -real -unique [lmap entry $slices { lindex $entry 1 }]]
  verdict slice_rows [expr {[llength $rows] == 2}] "rows at y = $rows um"
  set south_y [lindex $rows 0]
  set north_y [lindex $rows end]
  set orient_ok 1
  set channel_widths {}
  foreach row_y $rows {
    set row [lsort -real -index 0 [lsearch -all -inline -index 1 -real $slices $row_y]]
    for {set i 0} {$i < [llength $row]} {incr i} {
      set inst [lindex $row $i 2]
      set want [expr {$row_y == $south_y ? "MX" : "R0"}]
      if {[$inst getOrient] ne $want} {
        set orient_ok 0
      }
      if {$i > 0} {
        set left [[lindex $row [expr {$i - 1}] 2] getBBox]
        lappend channel_widths [format %.3f [um [expr {[[$inst getBBox] xMin] - [$left xMax]}]]]
      }
    }
  }
  verdict slice_orientation $orient_ok "south row MX, north row R0"
  set widest [tcl::mathfunc::max {*}$channel_widths]
  verdict channels [expr {$widest <= 12.0}] "channels between neighbours $channel_widths um"

  # the mirrored south row keeps its M6 tracks on the top's grid and its reserved tracks in phase
  set slice_height [um [[[lindex $slices 0 2] getMaster] getHeight]]
  set north_phase [expr {fmod($north_y + 0.016, 0.256)}]
  set south_phase [expr {fmod($south_y + $slice_height - 0.016, 0.256)}]
  set on_grid [expr {abs(fmod($south_y + $slice_height - 0.016 - 0.016 + 1e-9, 0.064)) < 1e-6}]
  verdict track_phase [expr {abs($north_phase - $south_phase) < 1e-6 && $on_grid}] \
    [format "reserved M6 phase north %.3f, south %.3f um modulo 0.256" $north_phase $south_phase]

  # pins by interface and edge
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    switch -glob $name {
      lsu_* { set ok [expr {[$box xMin] == [$die xMin]}] }
      wb_* { set ok [expr {[$box xMax] == [$die xMax]}] }
      l2_* { set ok [expr {[$box yMax] == [$die yMax]}] }
      default { set ok [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  verdict pin_sides [expr {![llength $wrong]}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"

  # reserved M7 tracks: every fourth track of the die, each held free over its whole height
  set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
  set m7_tracks [$m7_grid getGridX]
  set held {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set held [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set missing 0
  set expected 0
  for {set index 3} {$index < [llength $m7_tracks]} {incr index 4} {
    incr expected
    if {![dict exists $held [lindex $m7_tracks $index]]} {
      incr missing
    }
  }
  verdict reserved_m7_tracks [expr {$missing == 0 && [dict size $held] == $expected}] \
    "[dict size $held] M7 tracks held free, $expected expected, $missing of them missing"

  verdict routing_layers [expr {[setting MAX_ROUTING_LAYER] eq "M7" && [setting MIN_CLK_ROUTING_LAYER] eq "M6"}] \
    "signals to [setting MAX_ROUTING_LAYER], clock trunks from [setting MIN_CLK_ROUTING_LAYER]"
}

# scan chains, traced through buffer trees from scan_in[c] to scan_out[c]
proc next_scan_stage {net chain} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        return [list end ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list lost ""]
}

set chain_count [expr {$level eq "l1d" ? 40 : 4}]
set first_chain [expr {$level eq "l1d" ? 32 : 0}]
set traced 0
set chain_ok 1
set lengths {}
for {set chain $first_chain} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$length <= [llength $cells]} {
    lassign [next_scan_stage $net $chain] kind inst
    if {$kind ne "flop"} break
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  incr traced $length
  if {$kind ne "end"} {
    set chain_ok 0
  }
}
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
verdict scan_chains [expr {$chain_ok && $traced == $scan_flops}] "chains of $lengths flops reach their scan_out, $traced of $scan_flops scan flops"
verdict scan_flops [expr {$plain_flops == 0}] "$plain_flops flops without scan"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL $failures" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
