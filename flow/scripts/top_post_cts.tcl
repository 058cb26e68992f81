source $::env(HOLD_REPAIR_TCL)
source [file join [file dirname [info script]] top_payload_clock.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]
source [file join [file dirname [info script]] top_shift_mode.tcl]
estimate_parasitics -placement

repair_timing_helper
source [file join [file dirname [info script]] cell_padding.tcl]
detailed_placement
check_placement -verbose
