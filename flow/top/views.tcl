set_thread_count $::env(VIEW_THREADS)
foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_lef $::env(TILE_LEF)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

if {$corner eq "layout"} {
    # abstract for chip integration
    # written ahead of the extraction, which drops the router's patches
    read_db $::env(TOP_BUILD)/final.odb
    write_abstract_lef -bloat_occupied_layers $views/dec_top.lef

    # extracted parasitics, the tiles as macros
    # the kit has one set of extraction rules, so one SPEF serves every corner
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/dec_top.spef
} else {
    # timing model of one corner, with the tile's model of the same corner
    # one corner a session: with several loaded, every view would get the slow
    # corner's clock-to-output
    foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
    read_liberty $::env(VIEW_TILE_LIB)
    read_db $::env(TOP_BUILD)/final.odb
    read_spef $views/dec_top.spef
    if {[info exists ::env(VIEW_SETUP)]} { source $::env(VIEW_SETUP) }

    # the view's SDC has no set_driving_cell, whose cell delay would otherwise
    # be counted into every arc of the model
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name dec_top_$corner -cell_name dec_top $views/dec_top_$corner.lib
}
