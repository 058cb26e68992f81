set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]

# group content, as kind:master:count
set ::spare_group_cells {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind master_name count
  set master [$::spare_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name not found"
  }
  lappend ::spare_group_cells [list $kind $master $count]
}
set ::spare_tie_low_master [$::spare_db findMaster $::env(SPARE_TIE_LOW)]
set ::spare_tie_high_master [$::spare_db findMaster $::env(SPARE_TIE_HIGH)]
set ::spare_scan_enable [$::spare_block findNet scan_en]
if {$::spare_scan_enable eq "NULL"} {
  error "no scan_en net for the spare flops"
}

# rows by origin, for snapping a group onto sites
set ::spare_rows {}
foreach row [$::spare_block getRows] {
  lassign [$row getOrigin] row_x row_y
  set box [$row getBBox]
  lappend ::spare_rows [list $row_y $row_x [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set ::spare_rows [lsort -integer -index 0 $::spare_rows]
set ::spare_row_height [expr {[lindex $::spare_rows 1 0] - [lindex $::spare_rows 0 0]}]

# boxes that a group must keep clear of: fixed cells, macros with their halos, and blockages. a grid
# point counts as logic area unless a macro or a blockage covers it.
set ::spare_keep_out {}
set ::spare_macro_area {}
foreach inst [$::spare_block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set halo 0
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {2 * $::spare_row_height}]
  }
  set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lappend ::spare_keep_out $keep
  if {[[$inst getMaster] isBlock]} {
    lappend ::spare_macro_area $keep
  }
}
foreach blockage [$::spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend ::spare_macro_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_clear {x0 y0 x1 y1 {boxes ::spare_keep_out}} {
  foreach box [set $boxes] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# a group's width in sites: its cells side by side, two free sites between neighbours and at each end,
# which the padding of two flops side by side needs
proc spare_group_sites {flop_count site_width} {
  set sites 2
  foreach entry $::spare_group_cells {
    lassign $entry kind master count
    if {$kind eq "flop"} {
      set count $flop_count
    }
    incr sites [expr {$count * ([$master getWidth] / $site_width + 2)}]
  }
  foreach master [list $::spare_tie_low_master $::spare_tie_high_master] {
    incr sites [expr {[$master getWidth] / $site_width + 2}]
  }
  return $sites
}

# the row and site nearest to (x, y) where the group fits: rows by distance, then sites either way
proc spare_find_place {x y flop_count} {
  set best {}
  foreach row [lsort -real -index 0 [lmap row $::spare_rows { list [expr {abs([lindex $row 0] - $y)}] {*}$row }]] {
    lassign $row distance_y row_y row_x0 row_x1 orient site_width
    if {[llength $best] && $distance_y >= [lindex $best 0]} break
    set width [expr {[spare_group_sites $flop_count $site_width] * $site_width}]
    set start [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      set found 0
      foreach x0 [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        set x1 [expr {$x0 + $width}]
        if {$x0 < $row_x0 || $x1 > $row_x1} continue
        if {![spare_clear $x0 $row_y $x1 [expr {$row_y + $::spare_row_height}]]} continue
        set distance [expr {$distance_y + abs($x0 - $start)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $x0 $row_y $orient $site_width]
        }
        set found 1
        break
      }
      if {$found} break
    }
  }
  return $best
}

proc spare_place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

# one group: flops on the given clocks, gates with every input tied low, two tie cells
set ::spare_group_count 0
set ::spare_cell_count 0
proc spare_group {name x y clocks} {
  set place [spare_find_place $x $y [llength $clocks]]
  if {![llength $place]} {
    puts "spare group $name: no room near ([expr {$x / double($::spare_dbu)}], [expr {$y / double($::spare_dbu)}]) um"
    return
  }
  lassign $place distance cursor row_y orient site_width
  set tie_low_net [odb::dbNet_create $::spare_block "spare_${name}_tie_low"]
  set tie_high_net [odb::dbNet_create $::spare_block "spare_${name}_tie_high"]
  set cells {}
  lappend cells [list tie_low $::spare_tie_low_master 0 {}]
  lappend cells [list tie_high $::spare_tie_high_master 0 {}]
  foreach entry $::spare_group_cells {
    lassign $entry kind master count
    if {$kind eq "flop"} {
      set index 0
      foreach clock $clocks {
        lappend cells [list flop $master $index $clock]
        incr index
      }
    } else {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $kind $master $index {}]
      }
    }
  }
  set cursor [expr {$cursor + 2 * $site_width}]
  foreach cell $cells {
    lassign $cell kind master index clock
    # tie cells are named apart from the tie nets, since a netlist holds one name for both
    set inst_name "spare_${name}_${kind}_$index"
    if {$kind eq "tie_low"} {
      set inst_name "spare_${name}_tielo_0"
    } elseif {$kind eq "tie_high"} {
      set inst_name "spare_${name}_tiehi_0"
    }
    set inst [odb::dbInst_create $::spare_block $master $inst_name]
    spare_place $inst $cursor $row_y $orient
    set cursor [expr {$cursor + [$master getWidth] + 2 * $site_width}]
    incr ::spare_cell_count
    if {$kind eq "tie_low"} {
      [$inst findITerm L] connect $tie_low_net
      $inst setDoNotTouch 1
      continue
    }
    if {$kind eq "tie_high"} {
      [$inst findITerm H] connect $tie_high_net
      $inst setDoNotTouch 1
      continue
    }
    if {$kind eq "flop"} {
      # a scan flop on its clock's tree and on a chain, its data input tied
      [$inst findITerm D] connect $tie_low_net
      [$inst findITerm SE] connect $::spare_scan_enable
      [$inst findITerm CLK] connect [[$::spare_block findBTerm $clock] getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_low_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_low_net setDoNotTouch 1
  $tie_high_net setDoNotTouch 1
  incr ::spare_group_count
  puts "spare group $name: ([expr {[lindex $place 1] / double($::spare_dbu)}], [expr {$row_y / double($::spare_dbu)}]) um, [llength $cells] cells"
}

# groups on a grid over the core, where no macro or fixed cell stands
set core [$::spare_block getCoreArea]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $::spare_dbu)}]
set pitch_y [expr {round($pitch_y * $::spare_dbu)}]
set grid_index 0
set flop_step [expr {[info exists ::env(SPARE_FLOP_STEP)] ? $::env(SPARE_FLOP_STEP) : 1}]
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    if {![spare_clear [expr {$x - $pitch_x / 4}] [expr {$y - $::spare_row_height}] [expr {$x + $pitch_x / 4}] [expr {$y + $::spare_row_height}] ::spare_macro_area]} continue
    # SPARE_FLOP_STEP n gives a flop to every n-th grid group only
    set clocks {}
    if {$grid_index % $flop_step == $flop_step / 2} {
      set clocks $::env(SPARE_CLOCK)
    }
    spare_group [format g%02d $grid_index] $x $y $clocks
    incr grid_index
  }
}

# more groups beside named units, about their cells' mean place: pattern, name, groups, flop clocks
if {[info exists ::env(SPARE_NEAR)]} {
  foreach {pattern name groups clocks} $::env(SPARE_NEAR) {
    set sum_x 0
    set sum_y 0
    set members 0
    foreach inst [$::spare_block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      lassign [$inst getLocation] inst_x inst_y
      incr sum_x $inst_x
      incr sum_y $inst_y
      incr members
    }
    if {!$members} {
      error "no cells match $pattern for spare groups $name"
    }
    set center_x [expr {$sum_x / $members}]
    set center_y [expr {$sum_y / $members}]
    for {set index 0} {$index < $groups} {incr index} {
      # alternate rows above and below the mean place, four rows apart
      set offset [expr {(($index / 2) + 1) * 4 * $::spare_row_height * ($index % 2 ? -1 : 1)}]
      spare_group $name$index $center_x [expr {$center_y + $offset}] [split $clocks ,]
    }
  }
}

global_connect
puts "spare cells: $::spare_group_count groups, $::spare_cell_count cells"
