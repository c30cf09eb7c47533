source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M2-M6
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source [file join [file dirname [info script]] .. eco.tcl]

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
write_verilog $::env(ECO_OUT).v
