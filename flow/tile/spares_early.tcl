# Spare groups placed with the design, ahead of repair and routing, for a
# layout that is a new base (the 1 GHz grade). Release 1.2's plan: eight
# groups on a grid of four columns and two rows over the core, each cell on
# the free sites nearest its group's point. The cells are then locked, so
# that repair and every later legalisation work around them, and the gates
# and ties are kept from sizing and removal; the flops stay free for the
# tree builder, whose clock pins lie on the group's tie net.
# Sourced by flow/tile/place.tcl after global placement and scan stitching.
source [file join [file dirname [info script]] .. spares.tcl]
source [file join [file dirname [info script]] .. hold_route.tcl]
set block [ord::get_db_block]

# legal sites for every placed cell, so that the groups take free sites only
detailed_placement

set core [$block getCoreArea]
set spare_pair_offset [expr {[$core dx] / 16}]
spare_row_map $block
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
foreach inst $spares {
    $inst setPlacementStatus LOCKED
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
global_connect
spare_report $::env(TILE_OUT).spares.rpt $points $spares {} {}
puts "spares: [llength $points] groups, [llength $spares] cells placed ahead of repair"
