set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($unit)}]
set middle [expr {$width / 2}]

# pin stubs
set length $::env(SLICE_PIN_LENGTH)
set_pin_length -hor_length $length -ver_length $length

# clock at the middle of the south edge
place_pin -pin_name clk_core -layer M5 -location [list $middle [expr {$length / 2}]] -pin_size [list 0.024 $length] \
  -force_to_die_boundary

# ports by prefix, west to east in the order that the spine runs: request and fill links west of the
# clock, control, memory request, event and response links east of it
set names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
set groups {
  west {request {req_*} fill {fill_*}}
  east {control {epoch_* sweep_* cfg_* rst_n scan_*} memory {mreq_*} event {evt_*} response {rsp_*}}
}
set margin 2.0
set clock_gap 0.5
foreach {side members} $groups {
  if {$side eq "west"} {
    set start $margin
    set end [expr {$middle - $clock_gap}]
  } else {
    set start [expr {$middle + $clock_gap}]
    set end [expr {$width - $margin}]
  }

  set total 0
  foreach {group patterns} $members {
    set pins($group) {}
    foreach name $names {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend pins($group) $name
          break
        }
      }
    }
    incr total [llength $pins($group)]
  }

  # each group gets a stretch of its side in proportion to its pin count
  set left $start
  foreach {group patterns} $members {
    set right [expr {$left + ($end - $start) * [llength $pins($group)] / double($total)}]
    set region [format "bottom:%.3f-%.3f" $left $right]
    set_io_pin_constraint -pin_names $pins($group) -region $region
    set_io_pin_constraint -group -pin_names $pins($group)
    puts "pins $group: [llength $pins($group)] on $region"
    set left $right
  }
}
