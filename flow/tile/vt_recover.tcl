# threshold voltages on the routed tile (flow/vt_recover.tcl), for a layout
# whose repair may leave SLVT on paths with slack to spare: recovery, then the
# last hold misses mended by slower twins of the same footprint
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. vt_recover.tcl]
set_routing_layers -signal M2-M6 -clock M4-M6
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

vt_recover $::env(VT_MARGIN) $::env(TILE_OUT).vt.rpt
vt_hold_fix $::env(VT_HOLD_SETUP_MARGIN) $::env(VT_HOLD_MARGIN) $::env(TILE_OUT).hold.rpt

write_db $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def
