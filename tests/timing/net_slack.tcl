# worst setup or hold slack of the paths through each named net of a level,
# one corner a session, on the routed netlist and its parasitics
set corner $::env(NET_SLACK_CORNER)
foreach lib $::env(NET_SLACK_LIBS) { read_liberty $lib }
read_verilog $::env(NET_SLACK_NETLIST)
if {[info exists ::env(NET_SLACK_TOP)]} {
    link_design $::env(NET_SLACK_TOP)
} else {
    link_design dec_tile
}

set ::clock_tree_built 1
read_sdc $::env(NET_SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(NET_SLACK_SPEF)

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
set report [open $::env(NET_SLACK_OUT) w]
foreach name $::env(NET_SLACK_NETS) {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $report [format "%-28s %-5s %s" $name $kind "absent"]
        continue
    }
    set paths [find_timing_paths -through $net -path_delay $delay]
    if {[llength $paths] == 0} { error "no timed path through $name" }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts $report [format "%-28s %-5s %8.1f ps  %s" $name $kind $slack $endpoint]
}
close $report
puts "NET SLACK DONE"
