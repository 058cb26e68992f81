# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# the flow sets SCAN_EN_FREE and leaves scan_en free, so that the shift paths through the scan inputs
# get hold repair in the same run.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # functional mode holds the scan muxes and the clock gate test enables off
  set_case_analysis 0 [get_ports scan_en]
}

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

# request link
set request_inputs [get_ports {req_valid req_op req_addr[*] req_wdata[*] req_mask[*] req_port[*] req_tag[*]}]
set_input_delay {*}$outside -max 450 $request_inputs
set_input_delay {*}$outside -min 20 $request_inputs
set_output_delay {*}$outside -max 500 [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# response link
set response_outputs [get_ports {rsp_valid rsp_port[*] rsp_tag[*] rsp_data[*]}]
set_output_delay {*}$outside -max 500 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs
set_input_delay {*}$outside -max 300 [get_ports rsp_credit]
set_input_delay {*}$outside -min 35 [get_ports rsp_credit]

# memory request link
set memory_outputs [get_ports {mreq_valid mreq_write mreq_addr[*] mreq_wdata[*] mreq_mask[*] mreq_id[*]}]
set_output_delay {*}$outside -max 500 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs
set_input_delay {*}$outside -max 300 [get_ports mreq_credit]
set_input_delay {*}$outside -min 35 [get_ports mreq_credit]

# fill link
set fill_inputs [get_ports {fill_valid fill_id[*] fill_data[*]}]
set_input_delay {*}$outside -max 300 $fill_inputs
set_input_delay {*}$outside -min 50 $fill_inputs
set_output_delay {*}$outside -max 500 [get_ports fill_credit]
set_output_delay {*}$outside -min 0 [get_ports fill_credit]

# epoch and sweep
set epoch_inputs [get_ports {epoch_current[*] sweep_start sweep_half}]
set_input_delay {*}$outside -max 300 $epoch_inputs
set_input_delay {*}$outside -min 45 $epoch_inputs
set_output_delay {*}$outside -max 500 [get_ports sweep_done]
set_output_delay {*}$outside -min 0 [get_ports sweep_done]

# events
set_output_delay {*}$outside -max 500 [get_ports {evt_hit evt_miss}]
set_output_delay {*}$outside -min 0 [get_ports {evt_hit evt_miss}]

# configuration and reset
set_input_delay {*}$outside -max 300 [get_ports {cfg_enable rst_n}]
set_input_delay {*}$outside -min 35 [get_ports {cfg_enable rst_n}]

# scan
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 75 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
