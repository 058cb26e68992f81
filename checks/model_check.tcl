set corner $::env(CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

# one side a session: the routed netlist with its parasitics, or the timing model in a wrapper. the
# SLVT libraries are read too, since the 1.1 GHz grade's repair takes SLVT cells.
if {$::env(SIDE) eq "netlist"} {
  set libraries $platform/lib/NLDM/asap7sc7p5t_*
  foreach lib [lsort [glob ${libraries}_\[LR\]VT_${kit_corner}_nldm_2*.lib* ${libraries}_SLVT_${kit_corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
  read_liberty $::env(SLICE_LIB)
  read_verilog $::env(NETLIST)
  link_design l1d
  read_spef $::env(SPEF)
} else {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design l1d_model
}

# the same conditions on both sides: clock edges and inputs ideal at the pins, 10 fF on each output and
# no uncertainty, so that the worst slack of a group with zero port delays gives its setup, hold and
# clock-to-output times. the periods and crossing bounds are those of the views' constraints.
source [file join [file dirname [info script]] sdc_clocks.tcl]
set view_clocks [sdc_clocks $::env(VIEW_SDC)]
foreach key {{periods clk_core} {periods clk_fabric} {bounds {clk_core clk_fabric}} {bounds {clk_fabric clk_core}}} {
  if {![dict exists $view_clocks {*}$key]} {
    error "no [join $key { }] in $::env(VIEW_SDC)"
  }
}
create_clock -name clk_core -period [dict get $view_clocks periods clk_core] [get_ports clk_core]
create_clock -name clk_fabric -period [dict get $view_clocks periods clk_fabric] [get_ports clk_fabric]
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]

# the derates of the views' constraints on both sides. the model holds them in its setup and hold values
# already, but not in its clock-to-output arcs, which the chip derates as cell delays.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the crossings as the views' constraints give them
set_max_delay [dict get $view_clocks bounds {clk_core clk_fabric}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay [dict get $view_clocks bounds {clk_fabric clk_core}] -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

set groups {
  lsu_request   clk_core   input  {lsu_req_valid* lsu_req_op* lsu_req_addr* lsu_req_wdata* lsu_req_mask* lsu_req_tag*}
  lsu_ready     clk_core   output {lsu_req_ready*}
  writeback     clk_core   output {wb_valid* wb_tag* wb_data*}
  l2_request    clk_core   output {l2_req_valid l2_req_write l2_req_addr* l2_req_wdata* l2_req_mask* l2_req_id*}
  l2_ready      clk_core   input  {l2_req_ready}
  l2_fill       clk_core   input  {l2_fill_valid l2_fill_id* l2_fill_data*}
  l2_fill_ready clk_core   output {l2_fill_ready}
  ahb_request   clk_fabric input  {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
  ahb_response  clk_fabric output {ahb_hreadyout ahb_hrdata* ahb_hresp}
}
foreach {group clock direction patterns} $groups {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $patterns]
  } else {
    set_output_delay 0 -clock $clock [get_ports $patterns]
  }
}

proc worst_slack {direction patterns check} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $option [get_ports $patterns] -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

set figures [open $::env(FIGURES) w]
foreach {group clock direction patterns} $groups {
  set period [get_property [get_clocks $clock] period]
  set setup [worst_slack $direction $patterns max]
  set hold [worst_slack $direction $patterns min]
  if {$setup eq "" || $hold eq ""} {
    puts $figures "$group none"
    continue
  }
  if {$direction eq "input"} {
    puts $figures [format "%s setup %.2f hold %.2f" $group [expr {$period - $setup}] [expr {-$hold}]]
  } else {
    puts $figures [format "%s clock_to_output_max %.2f clock_to_output_min %.2f" $group [expr {$period - $setup}] $hold]
  }
}
close $figures
