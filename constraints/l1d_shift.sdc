# times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

# clocks
# both clocks come from the tester at 10 ns in shift, where only the chains carry data, so the two are
# timed as one synchronous pair and the crossing bounds of the functional mode are left out
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# scan_en holds every scan flop in shift
set_case_analysis 1 [get_ports scan_en]

# in shift every scan flop takes its scan input, so a functional path between the two clocks ends on
# a deselected input and its hold check guards nothing. the clk_fabric registers form a chain of their
# own, so no chain link crosses between the clocks.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the tag and data macros have a typical view only, so their arcs carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeram_256x128}]

# tester ports
# each port is timed against the clock of the registers behind it, since the functional inputs of one
# domain reach the other only through its synchronizers. chain 39 holds the clk_fabric registers, and
# both resets reach synchronizers in both domains.
set core_inputs [get_ports -filter "direction == input" {lsu_* l2_* scan_en}]
set fabric_inputs [get_ports -filter "direction == input" {ahb_*}]
set reset_inputs [get_ports {rst_core_n rst_fabric_n}]
set core_outputs [get_ports -filter "direction == output" {lsu_* wb_* l2_*}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_*}]
set fabric_scan_in [get_ports {scan_in[39]}]
set fabric_scan_out [get_ports {scan_out[39]}]

# clk_core
set core [at_mean_arrival clk_core]
foreach ports [list $core_inputs $reset_inputs] {
  set_input_delay {*}$core -max 2000 $ports
  set_input_delay {*}$core -min 0 $ports
}
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
for {set chain 0} {$chain < 39} {incr chain} {
  set_input_delay {*}$core -max 2000 [get_ports scan_in[$chain]]
  set_input_delay {*}$core -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$core -max 2000 [get_ports scan_out[$chain]]
  set_output_delay {*}$core -min 0 [get_ports scan_out[$chain]]
}

# clk_fabric
set fabric [at_mean_arrival clk_fabric]
foreach ports [list $fabric_inputs $fabric_scan_in] {
  set_input_delay {*}$fabric -max 2000 $ports
  set_input_delay {*}$fabric -min 0 $ports
}
set_input_delay {*}$fabric -max 2000 -add_delay $reset_inputs
set_input_delay {*}$fabric -min 0 -add_delay $reset_inputs
foreach ports [list $fabric_outputs $fabric_scan_out] {
  set_output_delay {*}$fabric -max 2000 $ports
  set_output_delay {*}$fabric -min 0 $ports
}
