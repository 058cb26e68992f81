source [file join [file dirname [info script]] top_shift_mode.tcl]

# the repairs of this stage place cells again, and keep the padding
source [file join [file dirname [info script]] cell_padding.tcl]

# layers
# clock trunks stay on M6 and M7, and every fourth M7 track is already taken by an obstruction
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# over the slice rows M7 carries only the nets that cross them and the supply straps. half its tracks
# are offered there, so that global routing spreads the crossing nets and fewer of them run beside
# another for the whole row.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $::env(CLOCK_TRUNK_BLOCKS)} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -layer M7 -adjustment 0.5
  }
}

# channels and edge strips beside the slice rows
# a net across a slice row runs the whole row on one vertical layer. in a channel M3 and M5 take it at
# about 26 ohm/um against 15 on M7, and every crossing over 0.27 ns at the slow corner ran down a
# channel on M5, so the channels and the strips at the die's side edges offer nothing below M7 along the
# rows. 2 um at each end stay open for the way down to the edge and spine rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
array unset row_boxes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(CLOCK_TRUNK_BLOCKS)} {
    set box [$inst getBBox]
    lappend row_boxes([$box yMin]) [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set open_end [expr {round(2.0 * $dbu)}]
# each strip may reach this far over the slices beside it, whose obstructions close those layers anyway,
# so that a gcell across a slice's edge is closed too. with no margin a crossing ran the whole row on M5
# in the 0.16 um of the channel that such a gcell holds.
set row_margin [expr {[info exists ::env(ROW_CLOSE_MARGIN)] ? $::env(ROW_CLOSE_MARGIN) : 0.0}]
set closed 0
foreach row_low [array names row_boxes] {
  set boxes [lsort -integer -index 0 $row_boxes($row_low)]
  set edges [list [$die xMin]]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 1]
  }
  lappend edges [$die xMax]
  set low [expr {($row_low + $open_end) / double($dbu)}]
  set high [expr {([lindex $boxes 0 2] - $open_end) / double($dbu)}]
  foreach {left right} $edges {
    if {$right <= $left} continue
    set strip_left [expr {max([$die xMin] / double($dbu), $left / double($dbu) - $row_margin)}]
    set strip_right [expr {min([$die xMax] / double($dbu), $right / double($dbu) + $row_margin)}]
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment [list $strip_left $low $strip_right $high] -layer $layer -adjustment 1.0
    }
    incr closed
  }
}
puts "l1d: $closed channels and strips beside the slice rows closed below M7"

source $::env(CLOCK_TRUNK_TCL)
source $::env(HOLD_REPAIR_TCL)


# wires across a slice row
# a net between an edge row and the spine crosses a slice row of 186.6 um on M7, where no row holds a
# repeater, and its slew at the far end comes near the 0.32 ns limit at the slow corner. M7 takes no
# width between 0.032 um and 0.16 um, and a 0.16 um wire does not fit beside a reserved track, so the
# wire is kept as short as the rows allow: each buffer in the spine on such a net moves to the spine's
# row next to the slice row that the net crosses. a driver that repair had left 14 um into the spine
# gave 0.331 ns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(CLOCK_TRUNK_BLOCKS)} {
    set box [$inst getBBox]
    lappend slice_rows [list [$box yMin] [$box yMax]]
  }
}
set slice_rows [lsort -integer -index 0 -unique $slice_rows]
if {[llength $slice_rows] != 2} {
  error "expected two slice rows, found [llength $slice_rows]"
}
set spine_low [lindex $slice_rows 0 1]
set spine_high [lindex $slice_rows 1 0]
set near [expr {round(2.0 * $dbu)}]
set moved 0
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set ys {}
  foreach iterm [$net getITerms] {
    lappend ys [lindex [[$iterm getInst] getLocation] 1]
  }
  foreach bterm [$net getBTerms] {
    lappend ys [[$bterm getBBox] yMin]
  }
  if {[llength $ys] < 2} continue
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set edge ""
  if {$low < $spine_high && $high > [lindex $slice_rows 1 1]} {
    set edge north
  } elseif {$high > $spine_low && $low < [lindex $slice_rows 0 0]} {
    set edge south
  }
  if {$edge eq ""} continue
  incr crossing
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$y <= $spine_low || $y >= $spine_high} continue
    if {$edge eq "north" && $spine_high - ($y + [[$inst getMaster] getHeight]) > $near} {
      $inst setLocation $x [expr {$spine_high - round(1.5 * $dbu)}]
      incr moved
    } elseif {$edge eq "south" && $y - $spine_low > $near} {
      $inst setLocation $x [expr {$spine_low + round(1.2 * $dbu)}]
      incr moved
    }
  }
}
if {!$crossing} {
  error "no net crosses a slice row"
}
detailed_placement
check_placement
puts "l1d: $crossing nets cross a slice row; $moved of their buffers in the spine moved to the row beside it"
