set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
# SLVT as well, which the 1.1 GHz grade's repair takes
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_\[LR\]_1x_*.lef $platform/lef/asap7sc7p5t_28_SL_1x_*.lef] $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libraries $platform/lib/NLDM/asap7sc7p5t_*
foreach lib [concat [lsort [glob ${libraries}_\[LR\]VT_SS_nldm_2*.lib* ${libraries}_SLVT_SS_nldm_2*.lib*]] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# the original as the flow reads it after the tree, the resolved one as an integrator would, with
# nothing around it
if {$::env(SIDE) eq "original"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
}

proc worst {side} {
  format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}
puts [format "SLACK setup %s hold %s clocks %s" [worst max] [worst min] [join [lsort [lmap clock [all_clocks] { get_name $clock }]] ,]]
