source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE_SDC)
set_propagated_clock [all_clocks]

# routed stages are extracted, the others estimated from the placement. the timer reads extracted
# parasitics only from a SPEF file.
if {[string match {[56]_*} $::env(TIMING_STAGE)]} {
  set spef [file rootname $::env(TIMING_REPORT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
} else {
  estimate_parasitics -placement
}

set report [open $::env(TIMING_REPORT) w]
set scenes [lmap scene [sta::scenes] { $scene name }]

# worst slack by corner
foreach scene $scenes {
  foreach check {max min} {
    set path [lindex [find_timing_paths -path_delay $check -scenes $scene] 0]
    puts $report [format "%-8s %s worst slack %.2f at %s" $scene $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
with_output_to_variable text { report_tns -max }
puts $report "setup TNS $text"
with_output_to_variable text { report_tns -min }
puts $report "hold TNS $text"

# clock arrival and slew at every register and macro clock pin
proc rise_arrival {scene pin} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "(clk_core ^) r "
  set at [string first $head $text]
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  return $late
}
proc rise_slew {scene pin} {
  with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
  set numbers [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  return [tcl::mathfunc::max {*}$numbers]
}
set sinks [all_registers -clock_pins]
foreach scene $scenes {
  set arrivals {}
  set worst_slew 0
  set worst_pin ""
  set macro_arrivals {}
  foreach pin $sinks {
    set arrival [rise_arrival $scene $pin]
    set slew [rise_slew $scene $pin]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macro_arrivals [format %.1f $arrival]
    } else {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-8s registers %d latency %.1f to %.1f mean %.1f spread %.1f, worst clock-pin slew %.1f at %s" \
    $scene [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $worst_slew $worst_pin]
  puts $report "$scene macro clock arrivals: $macro_arrivals"
}
close $report

set report [open $::env(TIMING_REPORT) a]
foreach scene $scenes {
  with_output_to_variable text { report_clock_skew -scene $scene }
  puts $report "$scene $text"
}
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 >> $::env(TIMING_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TIMING_REPORT)
report_design_area >> $::env(TIMING_REPORT)
