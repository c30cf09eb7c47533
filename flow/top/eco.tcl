source flow/top/libs.tcl
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7
source flow/eco.tcl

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
