source $::env(PLATFORM_DIR)/setRC.tcl

# clock trunks are routed on M5 and M6 only, so clock wires are estimated with M5 in place of the
# platform's mean of all layers (51 against 19 ohm/um).
set_wire_rc -clock -layer M5

# delays by the library tables alone, as sign-off times them
source $::env(FLOW_TIMING_TCL)
