read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
