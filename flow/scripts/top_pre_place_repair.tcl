source [file join [file dirname [info script]] barred_cells.tcl]
source [file join [file dirname [info script]] cell_padding.tcl]
