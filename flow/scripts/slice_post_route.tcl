# the pin edge's routing blockages come off once the slice is routed, since they draw nothing, and the
# abstract is written from what is drawn
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[odb::dbIntProperty_find $obstruction pin_edge] ne "NULL"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "pin edge: $removed routing blockages removed"
