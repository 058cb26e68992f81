# clk_core at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# shift mode selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# the minimum input delays are the top's earliest routed arrivals less 20 ps (l1d_slice_budgets.rst)

# scan chains
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 75 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
set functional_inputs [get_ports {rst_n req_valid req_op req_addr[*] req_wdata[*] req_mask[*] req_port[*] req_tag[*] rsp_credit mreq_credit fill_valid fill_id[*] fill_data[*] epoch_current[*] sweep_start sweep_half cfg_enable}]
set functional_outputs [get_ports {req_credit rsp_valid rsp_port[*] rsp_tag[*] rsp_data[*] mreq_valid mreq_write mreq_addr[*] mreq_wdata[*] mreq_mask[*] mreq_id[*] fill_credit sweep_done evt_hit evt_miss}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 20 [get_ports {req_valid req_op req_addr[*] req_wdata[*] req_mask[*] req_port[*] req_tag[*]}]
set_input_delay {*}$outside -min 35 [get_ports {rsp_credit mreq_credit cfg_enable rst_n}]
set_input_delay {*}$outside -min 50 [get_ports {fill_valid fill_id[*] fill_data[*]}]
set_input_delay {*}$outside -min 45 [get_ports {epoch_current[*] sweep_start sweep_half}]
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
