# one corner a session, since a second loaded corner leaks its clock-to-output times into this one
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(VIEW_TIMING_TCL)

# the hand-off parasitics of this corner. the port references need the tree's arrivals on extracted
# wires, so the constraints come after.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner $::env(CORNERS) -library_name l1d_slice_$::env(CORNERS) -cell_name l1d_slice $::env(VIEW_LIB)
