# metal-only change on a routed top: only the changed nets are routed, every other net's wiring is held
set scripts [file dirname [file normalize [info script]]]
set work $::env(HOLD_WORK)
file mkdir $work
file delete -force $::env(HOLD_DEF) $::env(HOLD_NETLIST) $::env(HOLD_REPORT)

proc pin_name {object} {
  if {[string match *dbITerm* $object]} {
    return [list [[$object getInst] getName] [[$object getMTerm] getName]]
  }
  return [list PIN [$object getName]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm] $iterm
  }
  foreach bterm [$net getBTerms] {
    lappend pins [pin_name $bterm] $bterm
  }
  return $pins
}

proc pin_boxes {object} {
  set boxes {}
  if {[string match *dbITerm* $object]} {
    foreach geometry [$object getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  } else {
    foreach bpin [$object getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# shapes of a net's wire, each with the key that the DEF helpers give it: a via by name and place, a
# segment or patch by its box. the shape iterator is used because the path iterator leaves out the
# patches, which must be held too.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend shapes [list via $via $x $y "via [$via getName] $x $y"]
    } else {
      set layer [$shape getTechLayer]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lappend shapes [list segment $layer {*}$box "box [$layer getName] $box"]
    }
  }
  return $shapes
}

proc boxes_meet {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# place for a branch: the free stretch of a held segment nearest the pin, on the layers that the change
# may route on. the stretch and a gap on each side are cut out of the held segment and become a pin of
# the branch, so that the branch is routed as a net of its own onto the held wire. the pieces left on
# either side are at least as long as the stretch, since a shorter one breaks the minimum area in the
# routing session, where it stands alone.
proc branch_spot {shapes alive taken pin_box bottom top} {
  lassign $pin_box px1 py1 px2 py2
  set aim_x [expr {($px1 + $px2) / 2}]
  set aim_y [expr {($py1 + $py2) / 2}]
  set best {}
  set best_cost {}
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    set shape [lindex $shapes $i]
    if {![lindex $alive $i] || [lindex $shape 0] ne "segment"} continue
    set layer [lindex $shape 1]
    set level [$layer getRoutingLevel]
    if {$level < $bottom || $level > $top} continue
    lassign [lrange $shape 2 5] x1 y1 x2 y2
    set pitch [$layer getPitch]
    set length [expr {4 * $pitch}]
    set gap [expr {2 * $pitch}]
    set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
    if {$horizontal} {
      lassign [list $x1 $x2 $aim_x] low high aim
    } else {
      lassign [list $y1 $y2 $aim_y] low high aim
    }

    # stretches taken by the pieces that meet this one, and by earlier branches
    set blocked {}
    for {set j 0} {$j < $count} {incr j} {
      if {$j == $i || ![lindex $alive $j]} continue
      set other [lindex $shapes $j]
      if {[lindex $other 0] eq "via"} {
        set via [lindex $other 1]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          set x [lindex $other 2]
          set y [lindex $other 3]
          set pad [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          if {[boxes_meet $pad [lrange $shape 2 5]]} {
            lappend blocked [expr {$horizontal ? [list [lindex $pad 0] [lindex $pad 2]] : [list [lindex $pad 1] [lindex $pad 3]]}]
          }
        }
      } elseif {[lindex $other 1] eq $layer && [boxes_meet [lrange $other 2 5] [lrange $shape 2 5]]} {
        lassign [lrange $other 2 5] bx1 by1 bx2 by2
        lappend blocked [expr {$horizontal ? [list $bx1 $bx2] : [list $by1 $by2]}]
      }
    }
    if {[dict exists $taken $i]} {
      lappend blocked {*}[dict get $taken $i]
    }

    set free_low $low
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list [expr {$high + $gap}] [expr {$high + $gap}]]]] {
      lassign $span block_low block_high
      set free_high [expr {min($high, $block_low - $gap)}]
      set first [expr {max($free_low, $low + $length + $gap)}]
      set last [expr {min($free_high, $high - $length - $gap)}]
      if {$last - $first >= $length} {
        set centre [expr {max($first + $length / 2, min($last - $length / 2, $aim))}]
        if {$horizontal} {
          set cost [expr {abs($centre - $aim_x) + abs(($y1 + $y2) / 2 - $aim_y)}]
        } else {
          set cost [expr {abs(($x1 + $x2) / 2 - $aim_x) + abs($centre - $aim_y)}]
        }
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $i $horizontal [expr {$centre - $length / 2}] [expr {$centre + $length / 2}] $gap]
        }
      }
      set free_low [expr {max($free_low, $block_high + $gap)}]
    }
  }
  return $best
}

# boxes of a held segment, less its branch stretches and their gaps
proc segment_pieces {shape stretches} {
  lassign [lrange $shape 2 5] x1 y1 x2 y2
  set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
  set start [expr {$horizontal ? $x1 : $y1}]
  set end [expr {$horizontal ? $x2 : $y2}]
  set pieces {}
  foreach stretch [lsort -integer -index 1 $stretches] {
    lassign $stretch horizontal low high gap
    if {$low - $gap > $start} {
      lappend pieces [list $start [expr {$low - $gap}]]
    }
    set start [expr {$high + $gap}]
  }
  if {$end > $start} {
    lappend pieces [list $start $end]
  }
  return [lmap piece $pieces {
    lassign $piece low high
    expr {$horizontal ? [list $low $y1 $high $y2] : [list $x1 $low $x2 $high]}
  }]
}

# libraries and the base
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [concat [lsort [glob $platform/asap7sc7p5t_28_*_1x_*.lef]] $::env(HOLD_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(HOLD_BASE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# layers of the change: those above its top layer are held whole
set top_layer $::env(HOLD_TOP_LAYER)
set bottom_layer $::env(HOLD_BOTTOM_LAYER)
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]

# connections before and after the edit
array set before {}
foreach net [$block getNets] {
  set before([$net getName]) [net_pins $net]
}

source $::env(HOLD_EDIT)

array set gained {}
array set lost {}
set changes [open $work/changes.tsv w]
foreach net [$block getNets] {
  set name [$net getName]
  set now [net_pins $net]
  set old [expr {[info exists before($name)] ? $before($name) : {}}]
  if {![info exists before($name)]} {
    puts $changes "$name\tcreated\t\t"
  }
  foreach {pin object} $now {
    if {![dict exists $old $pin]} {
      lappend gained($name) $pin $object
      puts $changes "$name\tgained\t[join $pin \t]"
    }
  }
  foreach {pin object} $old {
    if {![dict exists $now $pin]} {
      lappend lost($name) $pin $object
      puts $changes "$name\tlost\t[join $pin \t]"
    }
  }
}
close $changes

# nets to route
set routed {}
set file [open $::env(HOLD_NETS)]
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "#*" $name]} continue
  if {[$block findNet $name] eq "NULL"} {
    error "hold: net $name of the route list is not in the design after the edit"
  }
  lappend routed $name
}
close $file
foreach name [array names gained] {
  if {$name ni $routed} {
    error "hold: net $name gains pins in the edit but is not in the route list"
  }
}
set file [open $work/changed_nets.txt w]
puts $file [join [lsort -unique [concat $routed [array names gained] [array names lost]]] \n]
close $file
puts "hold: [llength $routed] nets to route, [array size gained] gain pins, [array size lost] lose pins"

# the netlist, written before any net is held or split into branches. it leaves out the cells without
# signal pins (fill, decap, taps), as the base's does.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signal]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HOLD_NETLIST)

# wire to lost pins
# the pins that a net keeps and loses go to the pruning script, which reads the base's wire of the net
# and names the shapes that must go
set file [open $work/pins.tsv w]
foreach name [lsort [array names lost]] {
  set net [$block findNet $name]
  foreach {state pins} [list kept [net_pins $net] lost $lost($name)] {
    foreach {pin object} $pins {
      foreach box [pin_boxes $object] {
        puts $file "$name\t$state\t[join $pin /]\t[join $box \t]"
      }
    }
  }
}
close $file
exec python3 $scripts/hold_eco_prune.py --base $::env(HOLD_BASE_DEF) --pins $work/pins.tsv \
  --lef $platform/asap7_tech_1x_201209.lef --output $work/removed.tsv --reroute $work/reroute.txt >@ stdout 2>@ stderr
array set cut {}
set file [open $work/removed.tsv]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  set fields [split $line \t]
  lappend cut([lindex $fields 0]) [join [lrange $fields 1 end] " "]
}
close $file

# nets whose pins the cut would part lose their wire and are routed whole
set whole {}
set rerouted {}
set file [open $work/reroute.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name eq ""} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend whole $name
  lappend rerouted $name
}
close $file

# flags of the shapes that a net keeps
proc kept_shapes {name shapes} {
  global cut
  set remove [expr {[info exists cut($name)] ? $cut($name) : {}}]
  set alive {}
  foreach shape $shapes {
    set index [lsearch -exact $remove [lindex $shape end]]
    if {$index >= 0} {
      set remove [lreplace $remove $index $index]
      lappend alive 0
    } else {
      lappend alive 1
    }
  }
  if {[llength $remove]} {
    error "hold: shapes to cut from $name are not in its wire: [join $remove {, }]"
  }
  return $alive
}

# branches of the tapped nets
# a net of the route list that has wire is held like every other, and each pin that it gains is
# routed as a branch of its own onto the held wire. a net without wire is routed whole.
array set stretches {}
set branches [open $work/branches.tsv w]
set branch_count 0
set branch_nets {}
foreach name $routed {
  set net [$block findNet $name]
  set shapes [wire_shapes $net]
  if {![llength $shapes]} {
    if {$name ni $whole} {
      lappend whole $name
    }
    continue
  }
  if {![info exists gained($name)]} continue
  set alive [kept_shapes $name $shapes]
  set taken [dict create]
  set spots {}
  foreach {pin object} $gained($name) {
    set box [$object getBBox]
    set spot [branch_spot $shapes $alive $taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      $bottom_level $top_level]
    if {$spot eq ""} {
      set spots {}
      break
    }
    lassign $spot index horizontal low high gap
    dict lappend taken $index [list [expr {$low - $gap}] [expr {$high + $gap}]]
    lappend spots $pin $object $spot
  }

  # a short local net has no segment long enough for a branch. it is routed again whole, all other
  # wire held, if none of its wire lies above the change's layers.
  if {![llength $spots]} {
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        set via [lindex $shape 1]
        set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
      } else {
        set levels [list [[lindex $shape 1] getRoutingLevel]]
      }
      if {[tcl::mathfunc::max {*}$levels] > $top_level} {
        error "hold: $name has no wire on $bottom_layer to $top_layer with room for a branch, and wire above $top_layer"
      }
    }
    odb::dbWire_destroy [$net getWire]
    lappend whole $name
    lappend rerouted $name
    continue
  }

  foreach {pin object spot} $spots {
    lassign $spot index horizontal low high gap
    lappend stretches($name,$index) [lrange $spot 1 end]
    lassign [lrange [lindex $shapes $index] 1 5] layer x1 y1 x2 y2
    set anchor [expr {$horizontal ? [list $low $y1 $high $y2] : [list $x1 $low $x2 $high]}]

    incr branch_count
    set branch [odb::dbNet_create $block hold_branch_$branch_count]
    $object disconnect
    $object connect $branch
    set bterm [odb::dbBTerm_create $branch hold_branch_$branch_count]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$anchor
    $bpin setPlacementStatus FIRM
    puts $branches "hold_branch_$branch_count\t$name\t[join $pin /]\t[$layer getName]\t[join $anchor \t]"
    lappend branch_nets hold_branch_$branch_count $name
  }
}
close $branches
puts "hold: $branch_count branches onto held wire, [llength $whole] nets routed whole"
set file [open $work/rerouted.txt w]
puts -nonewline $file [join [lmap name $rerouted { string cat $name \n }] ""]
close $file
if {[llength $rerouted]} {
  puts "hold: nets routed again whole: [join $rerouted {, }]"
}

# held nets
# every net but the branches and the nets routed whole becomes special, its wire turned into fixed
# special wires of the same shapes, so that the router neither moves nor routes it
array set free {}
foreach name $whole {
  set free($name) 1
}
foreach {name net} $branch_nets {
  set free($name) 1
}
set held 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists free($name)] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [wire_shapes $net]
    set alive [expr {[info exists cut($name)] ? [kept_shapes $name $shapes] : [lrepeat [llength $shapes] 1]}]
    set swire [odb::dbSWire_create $net FIXED]
    set index -1
    foreach shape $shapes kept $alive {
      incr index
      if {!$kept} continue
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
        incr held_shapes
      } elseif {[info exists stretches($name,$index)]} {
        foreach piece [segment_pieces $shape $stretches($name,$index)] {
          odb::dbSBox_create $swire [lindex $shape 1] {*}$piece NONE
          incr held_shapes
        }
      } else {
        odb::dbSBox_create $swire {*}[lrange $shape 1 5] NONE
        incr held_shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "hold: $held nets held with $held_shapes shapes"

# routing of the change
# each call of the router goes on from the wires of the one before, up to four calls while the count
# of violations on the routed nets falls. a violation between held nets alone lies at a line end that a
# branch stretch leaves in the session, or is the base's own, and the rule check of the spliced DEF
# judges it.
proc session_violations {report free} {
  set own 0
  set held 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set mine 0
      foreach source $sources {
        if {[string range $source 4 end] in $free} {
          set mine 1
        }
      }
      if {$mine} {
        incr own
      } else {
        incr held
      }
    }
  }
  close $file
  return [list $own $held]
}
set free_nets [concat $whole [dict keys $branch_nets]]
set cells [llength [$block getInsts]]
set_routing_layers -signal $bottom_layer-$top_layer
global_route
set counts {}
for {set call 1} {$call <= 4} {incr call} {
  detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
  lassign [session_violations $work/route_drc.rpt $free_nets] violations held_violations
  lappend counts $violations
  if {$violations == 0 || ($call > 1 && $violations >= [lindex $counts end-1])} break
}
puts "hold: violations between held nets alone, left to the rule check: $held_violations"
puts "hold: violations on the routed nets after each call of the router: [join $counts {, }]"
if {[llength [$block getInsts]] != $cells} {
  error "hold: the router added or removed cells, which a metal-only change cannot take"
}
write_def $work/scratch.def

# the routed DEF: the base's own text, with the entries of the changed nets written anew
set file [open $work/whole.txt w]
puts $file [join $whole \n]
close $file
exec python3 $scripts/hold_eco_splice.py --base $::env(HOLD_BASE_DEF) --scratch $work/scratch.def \
  --changes $work/changes.tsv --removed $work/removed.tsv --branches $work/branches.tsv --whole $work/whole.txt \
  --lef $platform/asap7_tech_1x_201209.lef --violations [lindex $counts end] --top-layer $top_layer \
  --report $::env(HOLD_REPORT) --output $::env(HOLD_DEF) >@ stdout 2>@ stderr
if {[lindex $counts end]} {
  error "hold: [lindex $counts end] routing violations are left on the routed nets"
}
