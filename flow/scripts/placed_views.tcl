read_db $::env(DATABASE)

write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
