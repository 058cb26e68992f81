# parasitics of a stage for the analysis scripts: extracted from routed stages, as the router extracts
# them, from global routes at global route, and estimated from placement before
proc stage_parasitics {stage spef} {
  if {[string match {[56]_*} $stage]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene [sta::scenes] {
      read_spef -corner [$scene name] $spef
    }
  } elseif {[string match {5_1_*} $stage]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
