# finding L3: the worst setup and hold of a routed top in one mode at one corner, with one input
# changed at a time against the sign-off's way of reading it, to part the flow's own figure from
# sign-off's. GAP_SPEF, GAP_SDC and GAP_TIMING_TCL (a file sourced before the DEF, or empty) are the
# inputs that a variant changes; the libraries, the DEF and the on-chip variation are the same in all.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(GAP_LIBS) {
  set mended [file join $::env(GAP_LIBERTY) [file tail $lib]]
  read_liberty [expr {[file exists $mended] ? $mended : $lib}]
}
if {$::env(GAP_TIMING_TCL) ne ""} {
  source $::env(GAP_TIMING_TCL)
}
read_def $::env(GAP_DEF)
read_spef $::env(GAP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set report [open $::env(GAP_REPORT) w]
foreach check {max min} {
  set path [lindex [find_timing_paths -path_delay $check -sort_by_slack] 0]
  if {$path eq ""} {
    error "timing gap: no $check path"
  }
  puts $report [format "%s %s %s %.1f from %s to %s" $::env(GAP_VARIANT) $::env(GAP_CORNER) $check \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $report
