# both modes in one session
# the flow times shift at the fast corner beside the functional corners, so that the repairs also hold
# the scan links and the paths between the two clocks, which shift times as one synchronous pair.
# the first named mode takes the place of the stage's own constraints, which are the functional ones.
set ::clock_tree_built 1
read_sdc -mode func $::env(L1D_FUNC_SDC)
read_sdc -mode shift $::env(L1D_SHIFT_SDC)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
