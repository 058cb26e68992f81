# the 1.1 GHz speed grade of the slice, functional mode. times in ps, capacitance in fF.
# the 1.0 GHz product's constraints (l1d_slice_func.sdc) stay as released. this file differs from them
# in the period and in the outside budgets, which split the 879 ps of the cycle less the setup
# uncertainty between the top and the slice (constraints/l1d_slice_budgets.rst, section The 1.1 GHz grade).

# clk_core
set period 909
create_clock -name clk_core -period $period [get_ports clk_core]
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

# the time that the top spends outside the slice on each bus of a link, from the mean clock arrival
# at the slice's registers: the top's part on the grade's placed top and half of what the link leaves of
# the 879 ps (constraints/l1d_slice_budgets.rst, section The 1.1 GHz grade)
array set input_budget {
  req_valid 530 req_op 670 req_addr 635 req_wdata 640 req_mask 635 req_port 560
  req_tag 655 rsp_credit 460 mreq_credit 505 fill_valid 390 fill_id 575 fill_data 590
  epoch_current 400 sweep_start 490 sweep_half 575 cfg_enable 665 rst_n 330
}
array set output_budget {
  req_credit 615 rsp_valid 570 rsp_port 445 rsp_tag 505 rsp_data 505 mreq_valid 575
  mreq_write 465 mreq_addr 460 mreq_wdata 475 mreq_mask 450 mreq_id 450 fill_credit 555
  sweep_done 630 evt_hit 530 evt_miss 560
}
# the minimum input delays are the 1.0 GHz product's (l1d_slice_budgets.rst, section Minimum input delays)
array set input_minimum {
  req_valid 20 req_op 20 req_addr 20 req_wdata 20 req_mask 20 req_port 20
  req_tag 20 rsp_credit 35 mreq_credit 35 fill_valid 50 fill_id 50 fill_data 50
  epoch_current 45 sweep_start 45 sweep_half 45 cfg_enable 35 rst_n 35
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
# each bus's name is the start of no other port's
proc bus_ports {bus} {
  get_ports "$bus*"
}
foreach bus [lsort [array names input_budget]] {
  set_input_delay {*}$outside -max $input_budget($bus) [bus_ports $bus]
  set_input_delay {*}$outside -min $input_minimum($bus) [bus_ports $bus]
}
foreach bus [lsort [array names output_budget]] {
  set_output_delay {*}$outside -max $output_budget($bus) [bus_ports $bus]
  set_output_delay {*}$outside -min 0 [bus_ports $bus]
}

# scan, with the 1.0 GHz product's budgets in the functional mode
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 75 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
