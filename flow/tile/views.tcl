# one corner a session: with several corners loaded, every view would get the
# slow corner's clock-to-output
set_thread_count $::env(THREADS)
foreach lef $::env(TILE_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(TILE_DIR)/final.odb
if {[info exists ::env(VIEW_SETUP)]} { source $::env(VIEW_SETUP) }

# the view's SDC has no set_driving_cell, whose cell delay would otherwise be
# counted into every arc of the model
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TILE_DIR)/dec_tile.spef

set corner $::env(VIEW_CORNER)
set model $::env(TILE_DIR)/dec_tile_$corner.lib
if {[info exists ::env(VIEW_OUT)]} { set model $::env(VIEW_OUT) }
write_timing_model -library_name dec_tile_$corner -cell_name dec_tile $model
