set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]
set core_right [expr {[$core xMax] / double($unit)}]
set core_top [expr {[$core yMax] / double($unit)}]
set row_height 0.27
set site_width 0.054

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]
}

# data and tag macros by way, found through their wrappers
set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend data_macros [list [$inst getName] $inst]
  } elseif {$master eq "fakeram_32x46"} {
    lappend tag_macros [list [$inst getName] $inst]
  }
}
if {[llength $data_macros] != 4 || [llength $tag_macros] != 4} {
  error "expected four data and four tag macros, found [llength $data_macros] and [llength $tag_macros]"
}
set data_macros [lmap entry [lsort -dictionary -index 0 $data_macros] { lindex $entry 1 }]
set tag_macros [lmap entry [lsort -dictionary -index 0 $tag_macros] { lindex $entry 1 }]

lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram_32x46] tag_width tag_height

# the pins of both macros lie on their west edge in R0, with address and control at the north end.
# R180 turns the pins to the east and MX keeps them west, and both bring address and control south.
# ways 0 and 1 face the west channel, ways 2 and 3 the east one, with the two middle macros back to back.
set middle_gap [expr {4 * $site_width}]
set channel [expr {($core_right - $core_left - 4 * $data_width - $middle_gap) / 2}]
set data_left [list \
  $core_left \
  [expr {$core_left + $data_width + $channel}] \
  [expr {$core_left + 2 * $data_width + $channel + $middle_gap}] \
  [expr {$core_right - $data_width}]]
set data_orient {R180 MX R180 MX}

# data macros flush with the north edge of the core, on the row grid
set data_bottom [expr {$core_bottom + floor(($core_top - $core_bottom - $data_height) / $row_height) * $row_height}]

# tag macros one row south of their data macro, on its pin side
set tag_bottom [expr {$data_bottom - $row_height - $tag_height}]
set tag_bottom [expr {$core_bottom + floor(($tag_bottom - $core_bottom) / $row_height) * $row_height}]

foreach way {0 1 2 3} {
  set left [lindex $data_left $way]
  set orient [lindex $data_orient $way]
  place_macro -macro_name [[lindex $data_macros $way] getName] -location [list $left $data_bottom] -orientation $orient

  if {$orient eq "R180"} {
    set tag_left [expr {$left + $data_width - $tag_width}]
  } else {
    set tag_left $left
  }
  set tag_left [expr {floor($tag_left / $site_width + 0.5) * $site_width}]
  place_macro -macro_name [[lindex $tag_macros $way] getName] -location [list $tag_left $tag_bottom] -orientation $orient
}

foreach inst [concat $data_macros $tag_macros] {
  $inst setPlacementStatus FIRM
}

# the rows beside and between the macros would be too short for taps, so the whole macro band, with a
# halo below the tag macros, is blocked for cells and its rows are removed in the tapcell step.
set band_bottom [expr {$tag_bottom - [lindex $::env(MACRO_PLACE_HALO) 1]}]
odb::dbBlockage_create $block [expr {round($core_left * $unit)}] [expr {round($band_bottom * $unit)}] \
  [expr {round($core_right * $unit)}] [expr {round($core_top * $unit)}]
puts [format "macro channels %.3f um, macro band from y = %.3f um" $channel $band_bottom]
