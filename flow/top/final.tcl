# final database of a top whose spare groups were placed with the design
# (flow/top/spares_early.tcl): the routed database with the nets of the
# detailed router's last markers routed again, after threshold voltage
# recovery and the last hold misses mended by slower twins of the same
# footprint (flow/vt_recover.tcl), and its timing on the extracted routes
source flow/top/libs.tcl
source flow/vt_recover.tcl
source flow/hold_route.tcl
read_db $::env(TOP_BUILD)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr spares }
}
if {!$spares} { error "no spare cells in $::env(TOP_BUILD)/routed.odb" }

# nets in the detailed router's last markers lose their wire and are routed
# again with every other net held; any marker after that stops the stage
set marked {}
if {![file exists $::env(TOP_BUILD)/route.drc.rpt]} { error "no router report $::env(TOP_BUILD)/route.drc.rpt" }
set channel [open $::env(TOP_BUILD)/route.drc.rpt]
foreach name [regexp -all -inline {net:\S+} [read $channel]] {
    set name [string range $name 4 end]
    if {[lsearch -exact $marked $name] < 0} { lappend marked $name }
}
close $channel
foreach name $marked {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { error "router marker on $name, which is no signal net" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set summary [open $::env(TOP_BUILD)/final.reroute.rpt w]
puts $summary "nets in the router's markers, routed again: [llength $marked] ([join $marked {, }])"
if {[llength $marked]} {
    set routed [route_new_nets $block $::env(TOP_BUILD)/final_reroute]
    puts $summary "nets routed: [llength $routed]; the router's report $::env(TOP_BUILD)/final_reroute.drc.rpt is empty"
}
close $summary

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
vt_recover $::env(VT_MARGIN) $::env(TOP_BUILD)/final.vt.rpt
vt_hold_fix $::env(VT_HOLD_SETUP_MARGIN) $::env(VT_HOLD_MARGIN) $::env(TOP_BUILD)/final.hold.rpt

global_connect
check_placement
write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v

set summary [open $::env(TOP_BUILD)/spares.summary.rpt w]
puts $summary [format "with spares: setup wns %.1f ps, tns %.1f ps at SS, hold wns %.1f ps, extracted" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $summary
