# the routed DEF of the metal change as the flow's database, from which its final report, netlist,
# parasitics and GDS merge are written as for any routed block
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
write_db $::env(HOLD_OUTPUT)
