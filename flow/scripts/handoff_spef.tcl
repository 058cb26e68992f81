set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
if {[$block getName] ne $::env(LEVEL)} {
  error "[file tail $::env(DEF)] holds [$block getName], not $::env(LEVEL)"
}

# cut resistances
# the technology LEF gives the cuts none. the platform's via values are set in the units of its
# libraries, so one library is read first.
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]] 0]
source $platform/setRC.tcl
set tech [ord::get_db_tech]
foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
  set ohms [[$tech findLayer $cut] getResistance]
  if {$ohms <= 0} {
    error "cut $cut has no resistance"
  }
  puts [format "cut %s %.1f ohm" $cut $ohms]
}

# extraction
# the rules hold one process corner, and every timing corner reads it
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

foreach output $::env(OUTPUTS) {
  write_spef $output
}
puts "$::env(LEVEL) hand-off parasitics: [llength [$block getNets]] nets, [join [lmap output $::env(OUTPUTS) { file tail $output }] {, }]"
