# Spare groups placed with the design, ahead of repair and routing, for a
# layout that is a new base (the 1 GHz grade). Release 1.2's plan: two rows of
# fourteen groups along the spine, and a group for each half of a strip beside
# a tile where the top has cells, at the middle of those cells; a strip too
# narrow for a group has it in the spine beside the strip. The cells are then
# locked, so that repair and every later legalisation work around them, and
# the gates and ties are kept from sizing and removal.
# Sourced by flow/top/place.tcl after the port buffers, ahead of repair.
source flow/spares.tcl
source flow/hold_route.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# legal sites for every placed cell, so that the groups take free sites only
detailed_placement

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

spare_row_map $block
set spares {}
set named {}
set group 0
foreach point $points {
    lassign $point x y band
    if {[llength $band] && [catch {spare_group $block spare_$group $x $y 16} placed]} {
        foreach inst [$block getInsts] {
            if {[string match spare_${group}_* [$inst getName]]} { odb::dbInst_destroy $inst }
        }
        odb::dbNet_destroy [$block findNet spare_${group}_low]
        spare_row_map $block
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
foreach inst $spares {
    $inst setPlacementStatus LOCKED
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
global_connect
spare_report $::env(TOP_BUILD)/spares.rpt $named $spares {} {}
puts "spares: [llength $named] groups, [llength $spares] cells placed ahead of repair"
