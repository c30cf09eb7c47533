source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal M2-M6 -clock M4-M6

# a layout that is a new base places its spare groups here, ahead of repair
if {[info exists ::env(TILE_SPARES_EARLY)]} { source $::env(TILE_SPARES_EARLY) }

# port buffers and electrical repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set report $::env(TILE_OUT)
report_design_area
report_worst_slack -max > $report.wns.rpt
report_tns >> $report.wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $report.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# paths: S2, from the view and the slot start through the aligner
report_checks -path_delay max -from [get_ports {win_bytes* slot_start*}] -group_path_count 10 > $report.s2.rpt

# paths: the root gate's enable
set block [ord::get_db_block]
set root_enable {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend root_enable [get_pins [$inst getName]/ENA] }
}
report_checks -path_delay max -to $root_enable > $report.gate.rpt

write_db $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def
