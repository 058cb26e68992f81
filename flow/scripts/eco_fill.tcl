# functional ECO, fourth stage: fill in the gaps around the new cells
read_db $::env(ECO_INPUT)
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ECO_OUTPUT)
