read_db $::env(DATABASE)

write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
