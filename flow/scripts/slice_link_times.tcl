# the top's part of each link to the slices at a stage of the top, at the slow corner in the functional
# mode: for each slice input group the latest arrival at the slice pins, and for each output group the
# time from the slice pin to the top's capturing register, as the period less the uncertainty less the
# required time at the pin. times count from the clock at the slices' registers, at a placed stage
# with ideal clocks. the slice's outside budgets are derived from these (constraints/l1d_slice_budgets.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LINK_STAGE).odb $::env(LINK_STAGE).sdc
estimate_parasitics -placement

set clock [get_clocks clk_core]
set period [get_property $clock period]
set window [expr {$period - 30.0}]
set slices [get_cells -filter "ref_name == l1d_slice" *]
if {[llength $slices] != 8} {
  error "slice link times: [llength $slices] slices, not 8"
}

# with ideal clocks the slices' registers take the clock at 0: the timer sets each slice's clock pin
# early by the insertion that its timing view gives. a stage with a clock tree would need that insertion
# added to the pin's arrival, which this script does not read, so it takes placed stages only.
if {[get_property $clock is_propagated]} {
  error "slice link times: $::env(LINK_STAGE) has a clock tree; the budgets are derived at placement"
}
set mean 0.0

source [file join [file dirname [info script]] slice_buses.tcl]

set report [open $::env(LINK_REPORT) w]
puts $report "l1d $::env(LINK_STAGE): the top's part of each slice link at the slow corner, func, in ps"
puts $report "period [format %.2f $period], window [format %.2f $window], slices' registers clocked at [format %.2f $mean]"
puts $report [format "%-4s %-12s %8s %10s  %s" dir group pins outside "worst pin"]
foreach {direction group patterns} $slice_buses {
  set pins {}
  foreach pattern $patterns {
    foreach slice $slices {
      foreach pin [get_pins -quiet [get_full_name $slice]/$pattern] {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "slice link times: no pins for $group"
  }
  set worst ""
  set worst_pin ""
  set timed 0
  foreach pin $pins {
    if {$direction eq "in"} {
      set path [lindex [find_timing_paths -corner slow -path_delay max -to $pin] 0]
      if {$path eq ""} continue
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set outside [expr {$arrival - $mean}]
    } else {
      set path [lindex [find_timing_paths -corner slow -path_delay max -through $pin] 0]
      if {$path eq ""} continue
      set arrival ""
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
          set arrival [get_property $point arrival]
        }
      }
      if {$arrival eq ""} {
        error "slice link times: [get_full_name $pin] is not on its own path"
      }
      set required [expr {$arrival + [get_property $path slack]}]
      set outside [expr {$window + $mean - $required}]
    }
    incr timed
    if {$worst eq "" || $outside > $worst} {
      set worst $outside
      set worst_pin [get_full_name $pin]
    }
  }
  if {$timed == 0} {
    error "slice link times: no timed path through $group"
  }
  puts $report [format "%-4s %-12s %8d %10.2f  %s" $direction $group $timed $worst $worst_pin]
}
close $report
puts "slice link times: written"
