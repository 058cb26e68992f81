source $::env(PLATFORM_DIR)/setRC.tcl

# the nets that cross a slice row run side by side on M7 for 187 um. sign-off's extraction gave them
# 0.29 fF/um (56.5 fF on 192 um), where the platform's estimate is 0.15, so the repairs took a two-fold
# drive for enough and left slews over the limit. the estimate takes 0.25 fF/um on M7, for wires that
# global routing now spreads over the slice rows.
set_layer_rc -layer M7 -capacitance 0.25

# delays by the library tables alone, as sign-off times them
source $::env(FLOW_TIMING_TCL)
