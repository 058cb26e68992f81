# functional ECO: worst setup and hold of one mode at one corner, in a session of its own that reads
# the libraries, the stage's DEF, parasitics and constraints in sign-off's order and in the same timer.
# the flow's sessions read the stage's own constraints first, and there hold at the l2 fill ports read
# 10 ps better than sign-off. the router's timer picks another register as the ports' reference, and
# read the l2 outputs 8.5 ps worse.
# the endpoints under zero hold, and the touched paths under the setup target, are listed for the repair.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
  set mended [file join $::env(ECO_LIBERTY) [file tail $lib]]
  read_liberty [expr {[file exists $mended] ? $mended : $lib}]
}
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# the constraints' derates apply early and late on one path, as on-chip variation
set_operating_conditions -analysis_type on_chip_variation

set report [open $::env(ECO_REPORT) w]
foreach check {max min} {
  set path [lindex [find_timing_paths -path_delay $check -sort_by_slack] 0]
  if {$path eq ""} {
    error "eco timing: no $check path"
  }
  puts $report [format "worst %s %.1f %s" $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max 0] {
  puts $report [format "hold %.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# setup under the ECO's target on a path through a new cell, in the functional mode
proc touched {path} {
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[string match eco_*/* $name] || [string match {u_perf_counters.*wrap_stall*/*} $name]} {
      return 1
    }
  }
  return 0
}
if {$::env(ECO_MODE) eq "func"} {
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max $::env(ECO_SETUP_PS)] {
    if {[touched $path]} {
      puts $report [format "setup %.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }

  # slew over ECO_SLEW_PS at a pin of a new cell
  set_max_transition $::env(ECO_SLEW_PS) [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators -no_line_splits }
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line] && ([string match eco_*/* [lindex $line 0]] || [string match {u_perf_counters.*wrap_stall*/*} [lindex $line 0]])} {
      puts $report "slew [lindex $line 2] [lindex $line 0]"
    }
  }
}
close $report
