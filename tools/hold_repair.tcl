# laypnr's hold repair also pads ends that already meet the hold margin, which in the slice took 332
# buffers for 26 ends under it at global route. -hold_missed_only keeps the repair to the ends under
# the margin. the flow's repair steps call repair_timing_helper, which takes the option from here.
if {![llength [info procs ::flow_repair_timing_helper]]} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
