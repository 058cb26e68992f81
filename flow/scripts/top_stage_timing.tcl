source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE_SDC)
source [file join [file dirname [info script]] top_shift_mode.tcl]

# routed stages are extracted, the others estimated. the timer reads extracted parasitics from SPEF only.
if {[string match {[56]_*} $::env(TIMING_STAGE)]} {
  set spef [file rootname $::env(TIMING_REPORT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
} elseif {[string match {5_1_*} $::env(TIMING_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set report [open $::env(TIMING_REPORT) w]

# worst slack by scene
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  foreach check {max min} {
    set path [lindex [find_timing_paths -path_delay $check -scenes $scene -sort_by_slack] 0]
    if {$path eq ""} {
      puts $report [format "%-10s %s no path" $scene $check]
      continue
    }
    puts $report [format "%-10s %s worst slack %.2f at %s" $scene $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
foreach check {max min} {
  with_output_to_variable text { report_tns -$check }
  puts $report "$check [string trim $text]"
}

# clock arrival at the top's registers and the slice clock pins, slew at every pin of the trees
proc rise_arrival {scene clock pin} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  return $late
}
proc worst_slew {scene pin} {
  with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
  return [tcl::mathfunc::max 0 {*}[regexp -all -inline {[0-9]+\.[0-9]+} $text]]
}
set tree_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      lappend tree_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach scene {slow typical fast} {
  foreach clock {clk_core clk_fabric} {
    set arrivals {}
    set slice_arrivals {}
    set sink_slew 0
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [rise_arrival $scene $clock $pin]
      if {$arrival eq ""} continue
      set sink_slew [expr {max($sink_slew, [worst_slew $scene $pin])}]
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "l1d_slice"} {
        lappend slice_arrivals [format %.1f $arrival]
      } else {
        lappend arrivals $arrival
      }
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-8s %-10s registers %d latency %.1f to %.1f mean %.1f spread %.1f, clock-pin slew up to %.1f; slice pins %s" \
      $scene $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $sink_slew $slice_arrivals]
  }
  set worst 0
  set worst_pin ""
  foreach pin $tree_pins {
    set slew [worst_slew $scene $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "%-8s worst slew on the clock trees %.1f at %s, of %d pins" $scene $worst $worst_pin [llength $tree_pins]]
}

# cells by threshold voltage
set counts [dict create L 0 R 0 SL 0 other 0]
set total 0
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
  incr total
}
puts $report "cells $total by flavor: $counts"
close $report
