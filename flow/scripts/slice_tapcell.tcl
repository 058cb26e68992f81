set block [ord::get_db_block]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * [$block getDbUnitsPerMicron])}]

# remove the rows of the macro band
set band_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin] - $halo)}]
  }
}
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band_bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows removed in the macro band: $removed"

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
