set platform $::env(FLOW_HOME)/platforms/asap7

# the routed top with the slice's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# the slices' obstructions on the top's signal layers, in the top's frame
set obstructions [dict create]
set slices 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "l1d_slice"} continue
  incr slices
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "slice [$inst getName] has the orientation $orient"
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 6} continue
    set xs [list [$box xMin] [$box xMax]]
    set ys [list [$box yMin] [$box yMax]]
    set xs [expr {$orient in {MY R180} ? [lmap x $xs { expr {[$bbox xMax] - $x} }] : [lmap x $xs { expr {[$bbox xMin] + $x} }]}]
    set ys [expr {$orient in {MX R180} ? [lmap y $ys { expr {[$bbox yMax] - $y} }] : [lmap y $ys { expr {[$bbox yMin] + $y} }]}]
    dict lappend obstructions [$layer getName] [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
}

# obstructions binned by 2 um, each in every bin that it or its wide-metal reach touches
set bin [expr {round(2 * $unit)}]
set reach [expr {round(0.1 * $unit)}]
set bins [dict create]
dict for {name rects} $obstructions {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
      for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
        dict lappend bins $name,$bx,$by $rect
      }
    }
  }
}

# each wire of the top against them: under the layer's spacing is a miss, and under the wide-metal
# spacing (0.072 um on M4 to M6) shows that the router took the obstruction at its DESIGNRULEWIDTH
set close [dict create]
set near [dict create]
set examples {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      set name [$layer getName]
      if {![dict exists $obstructions $name]} continue
      set spacing [$layer getSpacing]
      set wide $spacing
      if {[$layer hasV55SpacingRules]} {
        set wide [$layer findV55Spacing [expr {round(10 * $unit)}] 0]
      }
      set candidates [dict create]
      for {set bx [expr {[$shape xMin] / $bin}]} {$bx <= [$shape xMax] / $bin} {incr bx} {
        for {set by [expr {[$shape yMin] / $bin}]} {$by <= [$shape yMax] / $bin} {incr by} {
          if {[dict exists $bins $name,$bx,$by]} {
            foreach rect [dict get $bins $name,$bx,$by] {
              dict set candidates $rect 1
            }
          }
        }
      }
      foreach rect [dict keys $candidates] {
        lassign $rect x0 y0 x1 y1
        set dx [expr {max($x0 - [$shape xMax], [$shape xMin] - $x1, 0)}]
        set dy [expr {max($y0 - [$shape yMax], [$shape yMin] - $y1, 0)}]
        if {$dx >= $wide || $dy >= $wide} continue
        set distance [expr {sqrt($dx * $dx + $dy * $dy)}]
        if {$distance < $spacing} {
          dict incr close $name
          if {[llength $examples] < 5} {
            lappend examples [format "%s %s at (%.3f %.3f)" [$net getName] $name [expr {[$shape xMin] / $unit}] [expr {[$shape yMin] / $unit}]]
          }
        } elseif {$distance < $wide} {
          dict incr near $name
        }
      }
    }
  }
}
set misses [tcl::mathop::+ 0 {*}[dict values $close]]
set ok [expr {$slices > 0 && [dict size $obstructions] > 0 && $misses == 0}]
puts [format "%s edge_spacing: %d top wire shapes within the least spacing of a slice obstruction in %d slices%s; under the wide-metal spacing but clear of the least: %s" \
  [expr {$ok ? "PASS" : "FAIL"}] $misses $slices [expr {[llength $examples] ? " ([join $examples {, }])" : ""}] \
  [expr {[dict size $near] ? [join [lmap {name count} $near { format "%s %d" $name $count }] {, }] : "none"}]]
exit [expr {$ok ? 0 : 1}]
