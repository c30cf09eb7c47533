source flow/top/libs.tcl
source flow/spares.tcl
source flow/hold_route.tcl
read_db $::env(TOP_BUILD)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report $::env(TOP_BUILD)/spares

# the spine between the two rows of tiles, and the strips beside and between them
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend tiles [$inst getBBox] }
}
set die [$block getDieArea]
set spine_low [$die yMin]
set spine_high [$die yMax]
set columns {}
foreach box $tiles {
    if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
        lappend columns [list [$box xMin] [$box xMax]]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
set columns [lsort -integer -index 0 $columns]

# two rows of groups along the spine, at a quarter and three quarters of its
# height, 14 to a row so that every spine cell has each type within 25 um
set points {}
set spine_columns 14
set pitch [expr {[$die dx] / $spine_columns}]
set spare_pair_offset [expr {$pitch / 4}]
foreach fraction {1 3} {
    set y [expr {$spine_low + $fraction * ($spine_high - $spine_low) / 4}]
    for {set column 0} {$column < $spine_columns} {incr column} {
        lappend points [list [expr {[$die xMin] + $column * $pitch + $pitch / 2}] $y]
    }
}

# a group for each half of a strip beside a tile where the top has cells,
# at the middle of those cells
set strips {}
set edge [$die xMin]
foreach column $columns {
    lappend strips [list $edge [lindex $column 0]]
    set edge [lindex $column 1]
}
lappend strips [list $edge [$die xMax]]
foreach strip $strips {
    lassign $strip x0 x1
    foreach band [list [list [$die yMin] $spine_low] [list $spine_high [$die yMax]]] {
        lassign $band y0 y1
        set count 0
        set x_sum 0
        set y_sum 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK" || [spare_is_fill $master] || [string match TAPCELL* [$master getName]]} continue
            set box [$inst getBBox]
            if {[$box xCenter] < $x0 || [$box xCenter] > $x1 || [$box yCenter] < $y0 || [$box yCenter] > $y1} continue
            incr count
            incr x_sum [$box xCenter]
            incr y_sum [$box yCenter]
        }
        if {$count} { lappend points [list [expr {$x_sum / $count}] [expr {$y_sum / $count}] $band] }
    }
}

# nets with less than 25 ps of setup slack or 3 ps of hold slack
# on the extracted routes keep their wire
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set critical [spare_critical_nets $block 25 3]
puts "spares: [dict size $critical] nets with little slack keep their wire"

spare_row_map $block $critical
set spares {}
set named {}
set group 0
foreach point $points {
    lassign $point x y band

    # a strip too narrow for a group has it in the spine beside the strip
    if {[llength $band] && [catch {spare_group $block spare_$group $x $y 16} placed]} {
        foreach inst [$block getInsts] {
            if {[string match spare_${group}_* [$inst getName]]} { odb::dbInst_destroy $inst }
        }
        odb::dbNet_destroy [$block findNet spare_${group}_low]
        spare_row_map $block $critical
        set y [expr {[lindex $band 0] == [$die yMin] ? $spine_low + 2 * $dbu : $spine_high - 2 * $dbu}]
        set x [expr {max([$die xMin] + 8 * $dbu, min([$die xMax] - 8 * $dbu, $x))}]
        set placed [spare_group $block spare_$group $x $y 16]
    } elseif {![llength $band]} {
        set placed [spare_group $block spare_$group $x $y]
    }
    lappend named [list spare_$group $x $y]
    set spares [concat $spares $placed]
    incr group
}

# the spares' own nets, and nets whose wire lay over them, are routed with
# every other wire held
set freed [spare_free_nets $block $spares $critical]
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement
set routed [route_new_nets $block $report]

# gates and ties kept from sizing and removal, flops left free
foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
spare_report $report.rpt $named $spares $freed $routed

write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v

# timing on the extracted routes
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open $report.summary.rpt w]
puts $summary [format "with spares: setup wns %.1f ps, tns %.1f ps at SS, hold wns %.1f ps, extracted" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $summary
