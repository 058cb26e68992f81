# laypnr's hold repair also pads ends that already meet the hold margin, which in the slice took 332
# buffers for 26 ends under it at global route. -hold_missed_only keeps the repair to the ends under
# the margin. the flow's repair steps call repair_timing_helper, which takes the option from here.
# the platform bars the hold cells HB1xp67 to HB4xp67 with the other xp cells. they are freed for
# these repairs alone, since one HB4xp67 gives about the delay of three BUFx2 at the fast corner, and
# barred again after them, so that no step buffers long wires with them.
if {![llength [info procs ::flow_repair_timing_helper]]} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    set hold_cells [get_lib_cells */HB*xp67_ASAP7*]
    unset_dont_use $hold_cells
    ::flow_repair_timing_helper {*}$args -hold_missed_only
    set_dont_use $hold_cells
  }
}
