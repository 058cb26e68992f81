set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]

# slices by index
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l1d_slice"} {
    lappend slices [list [lindex [regexp -all -inline {\d+} [$inst getName]] end] $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
  error "expected 8 l1d_slice instances, found [llength $slices]"
}
set master [[lindex $slices 0 1] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]

# m6 grid
# both levels take their tracks from the same script, so a slice's local m6 origin equals the top's
set m6 [$tech findLayer M6]
set m6_pitch [$m6 getPitchY]
set m6_origin [lindex [[$block findTrackGrid $m6] getGridY] 0]
set m6_reserved $::env(L1D_SLICE_M6_RESERVED)

# rows
# the north row is upright on a grid of four m6 tracks, so its local track k is top track
# north_track + k and its reserved tracks keep their own phase r
set spine_height [expr {round($::env(L1D_SPINE_HEIGHT) * $dbu)}]
set south_nominal [expr {($die_height - 2 * $slice_height - $spine_height) / 2}]
set north_nominal [expr {$south_nominal + $slice_height + $spine_height}]
set north_track [expr {4 * round(double($north_nominal) / (4 * $m6_pitch))}]
set y_north [expr {$north_track * $m6_pitch}]

# the south row is mirrored about x, so its local track k lies at y_south + height - origin - k pitch,
# which is top track south_track - k with south_track = (y_south + height - 2 origin) / pitch.
# that must be a whole number, and south_track = north_track + 2 r (mod 4) puts the reserved tracks
# of both rows in phase.
set south_track [expr {round(double($south_nominal + $slice_height - 2 * $m6_origin) / $m6_pitch)}]
set shift [expr {($north_track + 2 * $m6_reserved - $south_track) % 4}]
if {$shift > 2} {
  set shift [expr {$shift - 4}]
}
incr south_track $shift
set y_south [expr {$south_track * $m6_pitch + 2 * $m6_origin - $slice_height}]

# columns
# the slices start on a multiple of four m7 pitches and of the m3 and m5 pitches, so every slice pin
# lies on a track of the top and every slice has the same reserved m7 tracks above it
set m3_pitch [[$tech findLayer M3] getPitchX]
set m5_pitch [[$tech findLayer M5] getPitchX]
set m7_group [expr {4 * [[$tech findLayer M7] getPitchX]}]
set step $m7_group
while {$step % $m5_pitch != 0 || $step % $m3_pitch != 0} {
  incr step $m7_group
}
set channel [expr {round($::env(L1D_CHANNEL_WIDTH) * $dbu)}]
set column_pitch [expr {(($slice_width + $channel + $step - 1) / $step) * $step}]
if {$column_pitch - $slice_width > round(12 * $dbu)} {
  error "channel of [expr {($column_pitch - $slice_width) / double($dbu)}] um is wider than 12 um"
}
set x_first [expr {(($die_width - 3 * $column_pitch - $slice_width) / 2 / $step) * $step}]

# the edge rows and pins need a few microns outside the slices on every side
set margin [expr {round(4 * $dbu)}]
set east [expr {$die_width - $x_first - 3 * $column_pitch - $slice_width}]
set north [expr {$die_height - $y_north - $slice_height}]
if {min($x_first, $east, $y_south, $north) < $margin} {
  error "the die leaves less than 4 um beside the slices (west $x_first, east $east, south $y_south, north $north dbu): set DIE_AREA for this slice outline"
}

# place slices
# slice s stands in column s / 2, even slices in the north row
foreach entry $slices {
  lassign $entry index inst
  set column [expr {$index / 2}]
  set x [expr {$x_first + $column * $column_pitch}]
  if {$index % 2 == 0} {
    $inst setOrient R0
    $inst setLocation $x $y_north
  } else {
    $inst setOrient MX
    $inst setLocation $x $y_south
  }
  $inst setPlacementStatus FIRM
}

set spine_low [expr {$y_south + $slice_height}]
set spine_high $y_north
puts [format "l1d: M6 pitch %.3f origin %.3f, slice %.3f x %.3f um" [expr {$m6_pitch / double($dbu)}] \
  [expr {$m6_origin / double($dbu)}] [expr {$slice_width / double($dbu)}] [expr {$slice_height / double($dbu)}]]
puts [format "l1d: north row y %.3f (track %d), south row y %.3f (track %d), reserved local track %d" \
  [expr {$y_north / double($dbu)}] $north_track [expr {$y_south / double($dbu)}] $south_track $m6_reserved]
puts [format "l1d: spine %.3f to %.3f um, %.3f um high; columns from x %.3f at pitch %.3f, channel %.3f um" \
  [expr {$spine_low / double($dbu)}] [expr {$spine_high / double($dbu)}] [expr {($spine_high - $spine_low) / double($dbu)}] \
  [expr {$x_first / double($dbu)}] [expr {$column_pitch / double($dbu)}] [expr {($column_pitch - $slice_width) / double($dbu)}]]

# rows in the spine and along the north and south edges only
# the channels beside the slices stay plain, since their short rows would get no taps. the edge rows
# hold the buffers of the l2 and ahb ports, which drive the wires across the slice rows.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach y_row [list $y_south $y_north] {
    if {[$box yMax] > $y_row && [$box yMin] < $y_row + $slice_height} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# global placement is kept to the spine, edge rows included, since the placer does not look at rows.
# the edge rows are opened after it, for the port buffers alone.
odb::dbBlockage_create $block 0 0 $die_width $spine_low
odb::dbBlockage_create $block 0 $spine_high $die_width $die_height

# reserved m7 tracks
# every fourth m7 track over the whole die is kept free for nets that cross the cache, by a routing
# obstruction on it as in the slice, since the router keeps every shape off an obstruction
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [$m7_grid getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set index 3} {$index < [llength $m7_tracks]} {incr index 4} {
  set x [lindex $m7_tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_height
  incr reserved
}
puts "l1d: $reserved reserved M7 tracks, x = [expr {[lindex $m7_tracks 3] / double($dbu)}] + [expr {4 * $m7_pitch / double($dbu)}] k um"

# reserved m6 tracks beside the slices
# the slices keep every fourth m6 track free, and the same top tracks stay free across the channels
# and margins of each row, so a crossing net can use them the whole width of the cache
set reserved_phase [expr {($north_track + $m6_reserved) % 4}]
set m6_half [expr {[$m6 getWidth] / 2}]
set reserved 0
foreach y_row [list $y_south $y_north] {
  set first [expr {($y_row - $m6_origin + $m6_pitch - 1) / $m6_pitch}]
  incr first [expr {($reserved_phase - $first) % 4}]
  for {set track $first} {$m6_origin + $track * $m6_pitch + $m6_half <= $y_row + $slice_height} {incr track 4} {
    set y [expr {$m6_origin + $track * $m6_pitch}]
    odb::dbObstruction_create $block $m6 0 [expr {$y - $m6_half}] $die_width [expr {$y + $m6_half}]
    incr reserved
  }
}
puts "l1d: $reserved reserved M6 tracks over the slice rows, top track phase $reserved_phase"

# scan flops in place of plain ones
source [file join [file dirname [info script]] scan_swap.tcl]

# spine centre
# the fill bus and the epoch registers drive all eight slices on a 300 ps budget, so their output
# registers are held within 25 um of the middle, from where the farthest slice pin is about 200 um away
set middle [expr {$die_width / 2}]
set centre [odb::dbRegion_create $block spine_centre]
$centre setRegionType INCLUSIVE
odb::dbBox_create $centre [expr {$middle - round(25 * $dbu)}] $spine_low [expr {$middle + round(25 * $dbu)}] $spine_high
set patterns {u_fill_router.fill_data* u_fill_router.fill_valid* u_fill_router.fill_id*
  u_epoch_mgr.epoch_current* u_epoch_mgr.sweep_start* u_epoch_mgr.sweep_half*}
set held 0
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      $centre addInst $inst
      incr held
      break
    }
  }
}
puts "l1d: $held registers held at the spine centre"
