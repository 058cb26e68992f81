set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]

# M6 straps
# every fourth M6 track is reserved, which leaves no room beside it for a wire wider than the minimum.
# each strap is therefore three minimum-width wires on the free tracks of one group of four. a group
# of VDD repeats every 20 groups (5.12 um), with VSS halfway between. the grid generator finds no via
# between a 0.12 um M5 strap and such a wire, so the straps, their vias and the supply pins are drawn
# here.
set track_pitch [expr {round(0.064 * $unit)}]
set track_offset [expr {round(0.016 * $unit)}]
set half_width [expr {round(0.016 * $unit)}]
set group_pitch [expr {4 * $track_pitch}]
set first_group [expr {int(ceil(double([$core yMin] - $track_offset) / $group_pitch))}]

# cuts on neighbouring tracks would stand 0.032 um apart, under the V5 spacing of 0.034 um, so the via
# of each wire sits 0.048 um further along the M5 strap than that of the wire below it.
set via_step [expr {round(0.048 * $unit)}]
set via_inset [expr {round(0.012 * $unit)}]

# the cell grid ends at the macro band, whose rows are removed. its M5 straps that run clear of the
# macros are carried on through the channels to the north edge, so that the M6 wires over the band
# join the cell grid.
set macros {}
set halo [expr {round(0.5 * $unit)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set extensions {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box yMin] > [$core yMin] + 2 * $unit} continue
      set clear 1
      foreach macro $macros {
        if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo} {
          set clear 0
        }
      }
      if {$clear && [$box yMax] < [$core yMax]} {
        lappend extensions [list [$box xMin] [$box yMax] [$box xMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach extension $extensions {
    lassign $extension left bottom right
    odb::dbSBox_create $swire $m5 $left $bottom $right [$core yMax] STRIPE
  }
  puts "$name: [llength $extensions] M5 straps carried through the macro band"
}

foreach {name shift} {VDD 0 VSS 10} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend straps $box
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  set wires 0
  set vias 0
  for {set group [expr {$first_group + $shift}]} {$track_offset + 4 * $group * $track_pitch < [$core yMax]} {incr group 20} {
    foreach track {1 2 3} {
      set centre [expr {$track_offset + (4 * $group + $track) * $track_pitch}]
      if {$centre + $half_width > [$core yMax]} continue
      odb::dbSBox_create $swire $m6 [$core xMin] [expr {$centre - $half_width}] [$core xMax] [expr {$centre + $half_width}] STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m6 [$core xMin] [expr {$centre - $half_width}] [$core xMax] [expr {$centre + $half_width}]
      $pin setPlacementStatus FIRM
      incr wires

      foreach strap $straps {
        if {[$strap yMin] > $centre - $half_width || [$strap yMax] < $centre + $half_width} continue
        set x [expr {[$strap xMin] + $via_inset + ($track - 1) * $via_step}]
        if {$x + $via_inset > [$strap xMax]} continue
        odb::dbSBox_create $swire $via $x $centre STRIPE
        incr vias
      }
    }
  }
  puts "$name: $wires M6 wires, $vias vias to M5"
}

source [file join [file dirname [info script]] reserved_tracks.tcl]

# every shape of both grids must now be joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
