# worst setup slack at the slow corner by where a path starts and ends: a port, a register, a slice's
# pin or a memory
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASS_STAGE).odb $::env(CLASS_STAGE).sdc

source [file join [file dirname [info script]] stage_parasitics.tcl]
stage_parasitics $::env(CLASS_STAGE) [file rootname $::env(CLASS_REPORT)].spef

proc pin_kind {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match l1d_slice $master]} {
    return slice
  }
  if {[string match fakeram* $master]} {
    return memory
  }
  return register
}

set paths [find_timing_paths -corner slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $paths] == 0} {
  error "path classes: no setup path at the slow corner"
}
array set worst {}
array set count {}
array set failing {}
array set example {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set class "[pin_kind $start] -> [pin_kind $end]"
  set slack [get_property $path slack]
  if {![info exists count($class)]} {
    set count($class) 0
    set failing($class) 0
    set worst($class) $slack
    set example($class) [list]
  }
  incr count($class)
  if {$slack < 0} {
    incr failing($class)
  }
  if {$slack < $worst($class)} {
    set worst($class) $slack
  }
  if {[llength $example($class)] < 3} {
    lappend example($class) [format "%9.2f  %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
  }
}

set report [open $::env(CLASS_REPORT) w]
puts $report "$::env(DESIGN_NAME) $::env(CLASS_STAGE): worst setup slack in ps at the slow corner by class of path"
puts $report [format "%-24s %10s %10s %10s" class worst endpoints failing]
foreach class [lsort [array names count]] {
  puts $report [format "%-24s %10.2f %10d %10d" $class $worst($class) $count($class) $failing($class)]
}
foreach class [lsort [array names count]] {
  puts $report "\n$class, the three worst endpoints"
  foreach line $example($class) {
    puts $report $line
  }
}
close $report
puts "path classes: [array size count] classes, [llength $paths] endpoints"
