source flow/top/libs.tcl
read_db $::env(TOP_BUILD)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set report $::env(TOP_BUILD)/route

# global route and repair on its wires
global_route -congestion_report_file $report.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup {*}$::env(TOP_REPAIR_SETUP)
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -congestion_report_file $report.congestion.rpt
estimate_parasitics -global_routing
set groute_setup [sta::worst_slack -max]
set groute_tns [sta::total_negative_slack -max]
set groute_hold [sta::worst_slack -min]

# congestion: each gcell's use and capacity on every routing layer, for the map
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set layers {M2 M3 M4 M5 M6 M7}
set overflow 0
set map [open $report.congestion.tsv w]
puts $map [join [concat x0 y0 x1 y1 {*}[lmap layer $layers { list $layer.use $layer.capacity }]] \t]
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set row [list [lindex $grid_x $i] [lindex $grid_y $j] [lindex $grid_x [expr {$i + 1}]] [lindex $grid_y [expr {$j + 1}]]]
        foreach layer $layers {
            set use [$grid getUsage [$tech findLayer $layer] $i $j]
            set capacity [$grid getCapacity [$tech findLayer $layer] $i $j]
            if {$use > $capacity} { set overflow [expr {$overflow + $use - $capacity}] }
            lappend row $use $capacity
        }
        puts $map [join $row \t]
    }
}
close $map

# the spine's east-west tracks in use on M4 and M6, at each column of tiles' west edge and centre, against
# the floorplan's plan of 760 signals at half of their 36 tracks per um
set spine_low [[[$block findInst u_tile_4] getBBox] yMax]
set spine_high [[[$block findInst u_tile_0] getBBox] yMin]
set spine_use {}
foreach k {0 1 2 3} {
    set box [[$block findInst u_tile_$k] getBBox]
    foreach x [list [$box xMin] [expr {([$box xMin] + [$box xMax]) / 2}]] {
        set i [expr {[lsearch -sorted -integer -bisect $grid_x $x]}]
        set used 0
        set capacity 0
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            set y [lindex $grid_y $j]
            if {$y < $spine_low || [lindex $grid_y [expr {$j + 1}]] > $spine_high} continue
            foreach layer {M4 M6} {
                set used [expr {$used + [$grid getUsage [$tech findLayer $layer] $i $j]}]
                set capacity [expr {$capacity + [$grid getCapacity [$tech findLayer $layer] $i $j]}]
            }
        }
        lappend spine_use [list [expr {$x / double($dbu)}] $used $capacity]
    }
}

# fill, of each threshold voltage so that the implants stay whole
# decap and filler go in ahead of the detailed route, so that no wire has to make way for them afterwards
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement

# detailed route
detailed_route -output_drc $report.drc.rpt -droute_end_iter 64

# results, written ahead of extraction
write_db $::env(TOP_BUILD)/routed.odb
write_def $::env(TOP_BUILD)/routed.def
write_verilog $::env(TOP_BUILD)/routed.v

# timing on the extracted routes
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -digits 1 > $report.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_clock_skew -include_internal_latency > $report.skew.rpt
foreach corner {slow fast} {
    report_clock_latency -corner $corner -include_internal_latency >> $report.skew.rpt
}

set markers 0
if {[file exists $report.drc.rpt]} {
    set channel [open $report.drc.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
set summary [open $report.summary.rpt w]
puts $summary [format "global route: setup wns %.1f ps, tns %.1f ps at SS, hold wns %.1f ps, overflow %.0f tracks" \
    $groute_setup $groute_tns $groute_hold $overflow]
puts $summary "spine tracks in use on M4 and M6, against 760 planned and the capacity:"
foreach entry $spine_use {
    lassign $entry x used capacity
    puts $summary [format "  x %6.1f um: %4.0f of %4.0f (%.0f%%)" $x $used $capacity [expr {100.0 * $used / $capacity}]]
}
puts $summary [format "routed: setup wns %.1f ps, tns %.1f ps at SS, hold wns %.1f ps, extracted" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts $summary "routed: $markers router DRC markers"
close $summary
