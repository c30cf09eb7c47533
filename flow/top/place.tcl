source flow/top/libs.tcl
read_db $::env(TOP_BUILD)/pins.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# scan flops, and clock gates on scan_en
set scan_skip_blocks 1
source flow/tile/scan_swap.tcl

# isolation gates held beside their tiles while the rest is placed
source flow/top/isolation.tcl

# global placement around the fixed tiles
global_placement -timing_driven -density 0.60
foreach gate $isolation_gates { $gate setPlacementStatus PLACED }

# the top's own 24 chains, on scan ports 32 to 55
set scan_chain_count 24
set scan_first_port 32
set scan_record_file $::env(TOP_BUILD)/placed.chains
source flow/tile/scan_stitch.tcl

# port buffers, after the stitch has tied the scan outputs to their chains
buffer_ports -inputs -outputs

# a layout that is a new base places its spare groups here, ahead of repair
if {[info exists ::env(TOP_SPARES_EARLY)]} { source $::env(TOP_SPARES_EARLY) }

# repair and legalize
# repair_design also gives scan_en its buffer tree, since the flow's constraints
# leave it free
estimate_parasitics -placement
repair_design
repair_timing -setup {*}$::env(TOP_REPAIR_PLACE)
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(TOP_BUILD)/placed.timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(TOP_BUILD)/placed.timing.rpt

set summary [open $::env(TOP_BUILD)/placed.summary.rpt w]
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} { incr cells }
}
puts $summary [format "cells %d (tiles, taps and end caps aside)" $cells]
puts $summary [format "setup wns %.1f ps, tns %.1f ps at SS, placed" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold wns %.1f ps before the clock tree" [sta::worst_slack -min]]

# scan_en's tree: the cells that its port reaches through buffers
set scan_buffers 0
set scan_loads 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            incr scan_buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        } else {
            incr scan_loads
        }
    }
}
puts $summary "scan_en: $scan_buffers buffers to $scan_loads pins"
puts $summary "scan: $count flops in $chains chains of the top"

# isolation gates: how far each sits from the tile pin that it drives
dict for {tile gates} $isolated_tiles {
    set farthest 0.0
    set beside 0
    foreach gate $gates {
        set output [$gate findITerm Y]
        lassign [$output getAvgXY] found gate_x gate_y
        foreach iterm [[$output getNet] getITerms] {
            if {[[$iterm getInst] getName] ne $tile} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            set farthest [expr {max($farthest, (abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double($dbu))}]
            incr beside
        }
    }
    puts $summary [format "isolation: %s, %d of %d gates drive their pin directly, farthest %.1f um from it" \
        $tile $beside [llength $gates] $farthest]
}

# the worst path into each tile's view and slot pins, from its launching register in S1 to the pin: the
# distance between the two and the arrival at the pin.
puts $summary "tile  pins         slack    arrival  distance  from"
foreach tile {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7} {
    foreach group {win_bytes slot_*} {
        set path [lindex [find_timing_paths -to [get_pins $tile/$group*] -path_delay max -group_path_count 1] 0]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        lassign [[sta::sta_to_db_pin $start] getAvgXY] found start_x start_y
        lassign [[sta::sta_to_db_pin $end] getAvgXY] found end_x end_y
        set distance [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]
        puts $summary [format "%-8s %-11s %7.1f  %8.1f  %7.1f  %s" $tile $group [get_property $path slack] \
            [get_property $path arrival] $distance [get_full_name $start]]
    }
}
close $summary

write_db $::env(TOP_BUILD)/placed.odb
write_def $::env(TOP_BUILD)/placed.def
write_verilog $::env(TOP_BUILD)/placed.v
