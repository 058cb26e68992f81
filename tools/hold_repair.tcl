# laypnr's hold repair also pads ends that already meet the hold margin, which in the slice took 332
# buffers for 26 ends under it at global route. -hold_missed_only keeps the repair to the ends under
# the margin. the flow's repair steps call repair_timing_helper, which takes the options from here.
# the platform bars the hold cells HB1xp67 to HB4xp67 with the other xp cells. they are freed for the
# hold repair alone, since one HB4xp67 gives about the delay of three BUFx2 at the fast corner, and
# setup repair runs before it with them barred: freed for both, setup repair took HB1xp67 for port and
# repair buffers on long wires, and sign-off read 106 pins of the top over the slew limit.
if {![llength [info procs ::flow_repair_timing_helper]]} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -setup
    set hold_cells [get_lib_cells */HB*xp67_ASAP7*]
    unset_dont_use $hold_cells
    ::flow_repair_timing_helper {*}$args -hold -hold_missed_only -skip_size_down
    set_dont_use $hold_cells
  }
}
