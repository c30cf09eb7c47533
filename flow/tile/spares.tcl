source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
source [file join [file dirname [info script]] .. hold_route.tcl]
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set block [ord::get_db_block]
set report $::env(TILE_OUT)

# nets with less than 25 ps of setup slack or 3 ps of hold slack
# on the extracted routes keep their wire
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set critical [spare_critical_nets $block 25 3]
puts "spares: [dict size $critical] nets with little slack keep their wire"

# eight groups on a grid of four columns and two rows over the core
set core [$block getCoreArea]
set spare_pair_offset [expr {[$core dx] / 16}]
spare_row_map $block $critical
set spares {}
set points {}
for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        set x [expr {[$core xMin] + (2 * $column + 1) * [$core dx] / 8}]
        set y [expr {[$core yMin] + (2 * $row + 1) * [$core dy] / 4}]
        set group [expr {4 * $row + $column}]
        lappend points [list spare_$group $x $y]
        set spares [concat $spares [spare_group $block spare_$group $x $y]]
    }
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

# gates and ties kept from sizing and removal, flops left free for the tree builder
foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
spare_report $report.spares.rpt $points $spares $freed $routed

write_db $report.odb
write_def $report.def
write_verilog $report.v
