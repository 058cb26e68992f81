source [file join [file dirname [info script]] cell_padding.tcl]

# l2 data pins along the north edge
# the pin placer packs the 465 l2 pins over the fill router and the l2 arbiter, up to 170 pins in 20 um,
# and their wires then cross the north slice row side by side on neighbouring M7 tracks. most of such a
# wire's capacitance is to its neighbours, and the slowest crossings were these. the data pins keep the
# placer's order and are spread evenly over L2_PIN_SPAN um about the edge's middle, so that each
# crossing has about ten tracks to itself. the handshake and id pins stay where the placer put them,
# over their logic, since their paths are the short ones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
set kept {}
foreach bterm [$block getBTerms] {
  if {![string match l2_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^l2_(fill_data|req_wdata|req_addr|req_mask)\[} [$bterm getName]]} {
    lappend pins [list [$bterm getName] $center [$box dx] [$box dy]]
  } else {
    lappend kept $center
  }
}
if {[llength $pins] < 2} {
  error "no l2 pins placed"
}
set pins [lsort -integer -index 1 $pins]

set layer [[ord::get_db_tech] findLayer $::env(L2_PIN_LAYER)]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set span [expr {round($::env(L2_PIN_SPAN) * $dbu)}]
set left [expr {$middle - $span / 2}]
set pitch [expr {double($span) / ([llength $pins] - 1)}]
set taken {}
foreach center $kept {
  set track [expr {round(($center - $origin) / double($step))}]
  for {set near -3} {$near <= 3} {incr near} {
    dict set taken [expr {$track + $near}] 1
  }
}
set last -1
set index 0
foreach pin $pins {
  lassign $pin name center width height
  set x [expr {$left + $index * $pitch}]
  set track [expr {max(round(($x - $origin) / double($step)), $last + 1)}]
  while {[dict exists $taken $track]} {
    incr track
  }
  set last $track
  set x [expr {$origin + $track * $step}]
  place_pin -pin_name $name -layer $::env(L2_PIN_LAYER) \
    -location [list [expr {$x / double($dbu)}] [expr {([$die yMax] - $height / 2) / double($dbu)}]] \
    -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] -force_to_die_boundary
  incr index
}
puts "l1d: [llength $pins] l2 data pins spread over [expr {$span / double($dbu)}] um, one each [format %.3f [expr {$pitch / $dbu}]] um"
