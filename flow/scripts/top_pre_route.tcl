source [file join [file dirname [info script]] top_shift_mode.tcl]

# the repairs of this stage place cells again, and keep the padding
source [file join [file dirname [info script]] cell_padding.tcl]

# layers
# clock trunks stay on M6 and M7, and every fourth M7 track is already taken by an obstruction
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source [file join [file dirname [info script]] clock_trunk_layers.tcl]

