set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef] $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# the port references need the tree's arrivals on extracted wires, so the constraints come after
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# one corner is loaded, so each reference pin is the register nearest the mean arrival at the slow corner
set resolved $::env(OUTPUT).resolved
write_sdc -no_timestamp $resolved
set input [open $resolved]
set text [read $input]
close $input
file delete $resolved
if {[regexp -line {^\s*source\s} $text] || [string first at_mean_arrival $text] >= 0} {
  error "$resolved still refers to the sign-off helper"
}
set output [open $::env(OUTPUT) w]
puts $output "# [file tail $::env(SDC)] resolved on the routed $::env(LEVEL) with its parasitics at the slow corner,\
  written by flow/scripts/handoff_sdc.tcl"
puts -nonewline $output $text
close $output
puts "$::env(LEVEL) resolved constraints: [file tail $::env(OUTPUT)], [llength [split $text "\n"]] lines"
