# the 1.1 GHz speed grade of the top: the constraints of its timing views. they differ from the 1.0 GHz
# product's (l1d_views.sdc) in the clock periods and the clk_core port budgets, which are those of
# l1d_1100_func.sdc.
# times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

# clocks
set core_period 909
set fabric_period [expr {4 * $core_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# scan_en and scan_in stay free, so that the timing model holds the arcs of both modes and the
# integrator can time the shift mode through it as well.

# loads
# the inputs get no driving cell, because the timing model would count its delay into every arc and
# the chip would then read hold into the block better than it is.
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clk_core: lsu request, west
set core [at_mean_arrival clk_core]
set lsu_inputs [get_ports {lsu_req_valid* lsu_req_op* lsu_req_addr* lsu_req_wdata* lsu_req_mask* lsu_req_tag*}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $lsu_inputs
set_input_delay {*}$core -min 0 $lsu_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports lsu_req_ready*]
set_output_delay {*}$core -min 0 [get_ports lsu_req_ready*]

# clk_core: writeback, east
set wb_outputs [get_ports {wb_valid* wb_tag* wb_data*}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $wb_outputs
set_output_delay {*}$core -min 0 $wb_outputs

# clk_core: l2, north
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_id* l2_fill_data*}]
set l2_outputs [get_ports {l2_req_valid l2_req_write l2_req_addr* l2_req_wdata* l2_req_mask* l2_req_id* l2_fill_ready}]
set_input_delay {*}$core -max [expr {0.55 * $core_period}] $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max [expr {0.55 * $core_period}] $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# clk_fabric: ahb-lite slave, south
set fabric [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan, with the budgets of the shift mode. chain 39 holds the clk_fabric registers.
set core_scan_in [get_ports -regexp {scan_in\[([0-9]|[12][0-9]|3[0-8])\]}]
set core_scan_out [get_ports -regexp {scan_out\[([0-9]|[12][0-9]|3[0-8])\]}]
set_input_delay {*}$core -max 2000 [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[39]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[39]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[39]}]

# the resets are asserted asynchronously and reach only l1d_sync inputs in both domains, so they get a bound
# instead of a clock
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# clk_core and clk_fabric are asynchronous. every crossing goes through an l1d_sync with its data held stable,
# so each direction is bounded by one clk_core period and has no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
