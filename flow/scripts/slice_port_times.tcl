# the slice's own part of each link at a stage, at the slow corner in the functional mode: for each port
# group the period less the uncertainty, less the group's outside budget in the stage's constraints
# (PORT_BUDGETS, group=ps), less its worst slack. with the top's part (slice_link_times.tcl) this splits
# the 879 ps of each link (constraints/l1d_slice_budgets.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORT_STAGE).odb $::env(PORT_STAGE).sdc

source [file join [file dirname [info script]] stage_parasitics.tcl]
stage_parasitics $::env(PORT_STAGE) [file rootname $::env(PORT_REPORT)].spef

set window [expr {[get_property [get_clocks clk_core] period] - 30.0}]
array set budget {}
foreach item $::env(PORT_BUDGETS) {
  lassign [split $item =] group value
  set budget($group) $value
}
source [file join [file dirname [info script]] slice_buses.tcl]
set report [open $::env(PORT_REPORT) w]
puts $report "l1d_slice $::env(PORT_STAGE): the slice's part of each link at the slow corner, func, in ps"
puts $report [format "%-4s %-12s %8s %8s %8s  %s" dir group budget slack inside "worst port"]
foreach {direction group patterns} $slice_buses {
  if {![info exists budget($group)]} {
    error "slice port times: no budget for $group"
  }
  set ports [get_ports $patterns]
  if {$direction eq "in"} {
    set path [lindex [find_timing_paths -corner slow -path_delay max -from $ports -sort_by_slack] 0]
  } else {
    set path [lindex [find_timing_paths -corner slow -path_delay max -to $ports -sort_by_slack] 0]
  }
  if {$path eq ""} {
    error "slice port times: no timed path for $group"
  }
  set slack [get_property $path slack]
  set port [expr {$direction eq "in" ? [get_full_name [get_property $path startpoint]] : [get_full_name [get_property $path endpoint]]}]
  puts $report [format "%-4s %-12s %8.2f %8.2f %8.2f  %s" $direction $group $budget($group) $slack \
    [expr {$window - $budget($group) - $slack}] $port]
}
close $report
puts "slice port times: written"
