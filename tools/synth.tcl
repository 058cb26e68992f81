lassign $argv top netlist sdc reports
set sources [lrange $argv 4 end]
file mkdir [file dirname $netlist] $reports

set_thread_count 4

# slow corner, LVT and RVT, with the macros last because the first library sets the units
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT} {
  lappend libraries \
    $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $platform/fakeram_256x128.lib $platform/fakeram_32x46.lib
read_liberty {*}$libraries

set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef \
  $lefs/fakeram_256x128.lef $lefs/fakeram_32x46.lef

# DFFHQx4 has no scan twin, and the layout swaps every other flop for its SDFH twin. scan flops come
# only from that swap, and clock gates only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF*}
set_clock_gating -off

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_reset_inputs rst_n

read_rtl -top $top -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTH_EFFORT, where a level's configuration sets it, asks for a longer search (the 1.1 GHz grade)
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages [file dirname $netlist]/stages

report_results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 10 -group_path_count 10 > $reports/synth_timing.txt

write_netlist -flat $netlist
