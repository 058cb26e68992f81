set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# every fourth M6 track over the whole slice is kept free for nets that cross the cache. each one is
# covered by a routing obstruction rather than taken out of the track grid, because the router keeps
# off an obstruction with every shape, wrong-way jogs and via pads included, while a missing track
# only steers wires in the preferred direction.
set track_pitch [expr {round(0.064 * $unit)}]
set track_offset [expr {round(0.016 * $unit)}]
set half_width [expr {round(0.016 * $unit)}]
set reserved 0
for {set y $track_offset} {$y < [$die yMax]} {incr y [expr {4 * $track_pitch}]} {
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
  incr reserved
}
puts "reserved M6 tracks: $reserved"
