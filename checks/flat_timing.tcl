set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slice_instances {}

# libraries, sequential cells first since the first library sets the time unit
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# the slice netlist is linked under every slice instance of the top
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design l1d

foreach instance [get_cells -filter "ref_name == l1d_slice" *] {
  lappend slice_instances [get_full_name $instance]
}
puts "FLAT slices [llength $slice_instances] [lsort $slice_instances]"

# parasitics of the top's own nets, then of each slice below its instance
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach instance $slice_instances {
  read_spef -path $instance $::env(FLAT_SLICE_SPEF)
}
with_output_to_variable annotation { report_parasitic_annotation }
puts "FLAT annotation [join [split [string trim $annotation] \n] { | }]"

# the clock tree is built, so the constraints take propagated clocks and the mean arrival of the registers
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

foreach {check side} {setup max hold min} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 1]
  with_output_to_variable total [list report_tns -$side -digits 1]
  puts "FLAT $mode $corner $check wns [lindex $worst end] tns [lindex $total end]"
}

# worst paths across the slice boundary, into and out of the slices
set boundary [get_pins -of_objects [get_cells $slice_instances]]
foreach {check side} {setup max hold min} {
  with_output_to_variable path [list report_checks -path_delay $side -through $boundary -format full_clock -digits 1 -fields net]

  # one path a group, so the worst of them is the worst across the boundary
  set worst ""
  foreach block [lrange [split [regsub -all {\nStartpoint: } "\n$path" "\x01"] "\x01"] 1 end] {
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $block -> slack]} continue
    regexp {^(\S+)} $block -> start
    regexp -line {^Endpoint: (\S+)} $block -> end
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }
  if {$worst eq ""} {
    puts "FLAT $mode $corner boundary $check none"
  } else {
    puts "FLAT $mode $corner boundary $check slack [lindex $worst 0] from [lindex $worst 1] to [lindex $worst 2]"
  }
  puts $path
}

puts "FLAT DONE $mode $corner"
