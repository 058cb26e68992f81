# functional ECO, second stage: detailed routing of the nets that the first stage routed again
read_db $::env(ECO_INPUT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(CLOCK_TRUNK_TCL)
source [file join [file dirname [info script]] eco_detailed_route.tcl]
write_db $::env(ECO_OUTPUT)
