# The port budgets count from the mean clock arrival at the registers, which exists only once the tree
# is built. The constraints are read again here, and the repair that the stage skipped runs after them.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
source $::env(HOLD_REPAIR_TCL)
source [file join [file dirname [info script]] scan_restitch.tcl]

repair_timing_helper
detailed_placement
check_placement -verbose
