source flow/top/libs.tcl
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# The change's nets are routed within the layers that the change may alter.
# With the level's own range the router took new branches up to M7, and it
# leaves the guides where a net runs long, so both the global and the
# detailed router are held to ECO_TOP_LAYER for the change. Every net that
# the change touches must then have its pins and wire at or below that layer.
set_routing_layers -signal M2-$::env(ECO_TOP_LAYER) -clock M2-M7
rename detailed_route detailed_route_level
proc detailed_route {args} {
    detailed_route_level {*}$args -top_routing_layer $::env(ECO_TOP_LAYER)
}
source flow/eco.tcl
rename detailed_route {}
rename detailed_route_level detailed_route
set_routing_layers -signal M2-M7 -clock M2-M7

# results, written ahead of extraction
write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v

# timing on the extracted routes
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open $report.summary.rpt w]
puts $summary [format "after the change: setup wns %.1f ps, tns %.1f ps at SS, hold wns %.1f ps, extracted" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 10 -digits 1 > $report.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report.timing.rpt
