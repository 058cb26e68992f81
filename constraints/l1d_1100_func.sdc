# the 1.1 GHz speed grade of the top, functional mode. times in ps, capacitance in fF.
# the 1.0 GHz product's constraints (l1d_func.sdc) stay as released; this file differs from them in the
# clock periods and the clk_core port budgets, which keep the sheet's share of the cycle, since the
# neighbours run on the same clock (Trentonite-L1D architecture, section Change 2).
source /opt/signoff/sdc.tcl

# clocks. the bench runs clk_fabric at four clk_core periods, so clk_fabric is signed off at 3,636 ps
set core_period 909
set fabric_period [expr {4 * $core_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# scan is off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# the tester holds scan_in at 0 outside shift, where scan_en also deselects every scan input
set_case_analysis 0 [get_ports scan_in*]
# scan_out follows the last register of each chain, which only the tester reads, in shift. it gets no
# budget in this mode, only a bound of one period from the register, whose clock arrives late in a slice
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]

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

# clk_core: lsu request, west. inputs 45% and lsu_req_ready 40% of the cycle (409.05 and 363.6 ps)
set core [at_mean_arrival clk_core]
set lsu_inputs [get_ports {lsu_req_valid* lsu_req_op* lsu_req_addr* lsu_req_wdata* lsu_req_mask* lsu_req_tag*}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $lsu_inputs
set_input_delay {*}$core -min 0 $lsu_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports lsu_req_ready*]
set_output_delay {*}$core -min 0 [get_ports lsu_req_ready*]

# clk_core: writeback, east, 40% of the cycle
set wb_outputs [get_ports {wb_valid* wb_tag* wb_data*}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $wb_outputs
set_output_delay {*}$core -min 0 $wb_outputs

# clk_core: l2, north, 55% of the cycle each way (499.95 ps)
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_id* l2_fill_data*}]
set l2_outputs [get_ports {l2_req_valid l2_req_write l2_req_addr* l2_req_wdata* l2_req_mask* l2_req_id* l2_fill_ready}]
set_input_delay {*}$core -max [expr {0.55 * $core_period}] $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max [expr {0.55 * $core_period}] $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# clk_fabric: ahb-lite slave, south, the sheet's 2.0 ns each way
set fabric [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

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
