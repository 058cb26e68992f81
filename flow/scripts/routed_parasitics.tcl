# routed wires as sign-off extracts them, for the steps that repair on extracted wires
# the router's own extraction cuts a long straight wire into pieces of under 50 ohm and spreads its
# coupling along them. sign-off's extraction keeps each straight wire as one resistor and puts all of
# its coupling on the far node, so that a 187 um M7 run between two l2 wires over the north slice row
# read 325 ps of slew at sign-off and 191 ps in the flow, on the same resistance and 7% less
# capacitance. the stage is written as DEF and extracted in OpenROAD by the hand-off script, which
# extracts as sign-off does, and the timer of the session reads that SPEF.
set ::routed_parasitics_script [file join [file dirname [info script]] handoff_spef.tcl]

proc routed_parasitics {spef} {
  set def [file rootname $spef]_routed.def
  write_def $def

  # the block views beside the platform's cell libraries, which the hand-off script reads itself
  set lefs {}
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {![string match $::env(PLATFORM_DIR)/lef/asap7sc7p5t_* $lef]} {
      lappend lefs $lef
    }
  }

  set log $::env(LOG_DIR)/[file tail [file rootname $spef]]_routed.log
  file delete $spef
  if {[catch {
    exec env LEVEL=$::env(DESIGN_NAME) DEF=$def MACRO_LEFS=$lefs OUTPUTS=$spef \
      FLOW_HOME=[file normalize $::env(PLATFORM_DIR)/../..] \
      openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::routed_parasitics_script >& $log
  } message] || ![file exists $spef]} {
    error "routed parasitics: the extraction of [file tail $def] failed ($message), see $log"
  }
  file delete $def
  read_spef $spef
  puts "routed parasitics: [file tail $spef] extracted as sign-off extracts it"
}
