source [file join [file dirname [info script]] cell_padding.tcl]
source [file join [file dirname [info script]] slice_pin_edge.tcl]

# the data pins of two data macros share each 12 um channel, and their wires reach the logic on the
# vertical layers at the channel mouths. M5 and M6 carry no pin access, so they keep less in reserve
# for detailed routing than the lower layers.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10

source $::env(CLOCK_TRUNK_TCL)
source $::env(HOLD_REPAIR_TCL)
