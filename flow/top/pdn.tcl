source flow/top/libs.tcl
read_db $::env(TOP_BUILD)/floorplan.odb
read_sdc $::env(TOP_SDC)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M7 straps
# M7 straps of 0.544 um at 4.8 um, one pair each, take 23% of M7 and leave the rest to the uop_ pins and the
# spine's signals. They run over the tiles and the spine alike.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
set m7_width 0.544
set m7_pitch 4.8
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing 0.416 -pitch $m7_pitch -offset 1.2 -starts_with POWER

# bump straps
# every bump row gets four M8 straps and every bump column four M9 straps, VDD and VSS in turn, all within
# the 16 um pad, so that each bump feeds two straps of its own net directly. pdngen drops straps of 1.6 um
# set closer than 2.4 um, and wider ones, whose vias need two cuts.
set bump_pitch 48.0
set bump_first 24.0
set bump_width 1.6
set bump_straps {VDD -6.0 VSS -2.0 VDD 2.0 VSS 6.0}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
foreach layer {M8 M9} core_edge [list [$core yMin] [$core xMin]] {
    foreach {net shift} $bump_straps {
        add_pdn_stripe -grid top -layer $layer -nets $net -width $bump_width -pitch $bump_pitch \
            -offset [expr {$bump_first + $shift - $core_edge / double($dbu)}]
    }
}

# straps between the bumps
# pairs of 1.6 um straps every 12 um between the bump rows and columns spread the current across the die:
# with bump straps alone the first sign-off read 1.77% on each rail, at the spine's west end and the west
# tiles, against the limit of 1.8%
set between_straps {VDD -2.0 VSS 2.0}
foreach layer {M8 M9} core_edge [list [$core yMin] [$core xMin]] {
    foreach centre {12.0 36.0 48.0} {
        foreach {net shift} $between_straps {
            add_pdn_stripe -grid top -layer $layer -nets $net -width $bump_width -pitch $bump_pitch \
                -offset [expr {$centre + $shift - $core_edge / double($dbu)}]
        }
    }
}

# the M8-M9 and M6-M7 vias get a wider cut pitch than pdngen's default, which breaks the cut spacing of the
# kit: the stacks from the rails to M7 put V6 cuts 34 nm apart, against 45 nm in the deck.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles join the M7 straps over their M6 straps
define_pdn_grid -name tile_grid -macro -cells dec_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch 0.078

pdngen

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

# every bump strap is there: pdngen leaves out, without a message, straps whose vias it cannot make
set columns [expr {int(floor(($die_w - $bump_first) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_h - $bump_first) / $bump_pitch)) + 1}]
foreach net {VDD VSS} {
    set found {M8 0 M9 0}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} { dict incr found [[$wire getTechLayer] getName] }
        }
    }
    if {[dict get $found M8] < 2 * $rows || [dict get $found M9] < 2 * $columns} {
        error "$net has [dict get $found M8] M8 and [dict get $found M9] M9 straps, where the bumps need [expr {2 * $rows}] and [expr {2 * $columns}]"
    }
}
puts [format "grid: M7 %.3f um at %.1f um, M8 and M9 %.1f um, two of each net under every bump and a pair every 12 um between" \
    $m7_width $m7_pitch $bump_width]

# bumps
set bumps {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        lappend bumps [list [expr {$bump_first + $i * $bump_pitch}] [expr {$bump_first + $j * $bump_pitch}] \
            [expr {($i + $j) % 2 ? "VSS" : "VDD"}]]
    }
}

# bump pads and supply pins
# each bump lands on a 16 um square pad on M9. The kit's deck allows M9 no wider than 2 um (M9.W.5), so the pad is
# a mesh of 1.6 um bars, and the pin is those bars, since the router flags a pin shape that metal does not cover. A
# column runs over each of the four bump straps, and five rows cross them, one through the centre. The other net's
# two M9 straps under the pad are cut 1.2 um clear of it, with their vias to M8, and each end that is left is fed
# from the M8 straps below it.
set pad_half 8.0
set pad_clearance 1.2
set pad_rows {-7.2 -3.6 0.0 3.6 7.2}
set m9 [[ord::get_db_tech] findLayer M9]
proc to_dbu {args} { lmap value $args { expr {round($value * $::dbu)} } }
foreach net {VDD VSS} use {POWER GROUND} {
    set term [odb::dbBTerm_create [$block findNet $net] $net]
    $term setSigType $use
    $term setIoType INOUT
    $term setSpecial
    set pads($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
set reach [expr {$pad_half + $pad_clearance}]
set bar_half [expr {$bump_width / 2}]
set cuts 0
foreach bump $bumps {
    lassign $bump x y net
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    lassign [to_dbu [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] \
        west south east north
    foreach swire [[$block findNet $other] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire xMax] <= $west || [$wire xMin] >= $east || [$wire yMax] <= $south || [$wire yMin] >= $north} continue
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} { set via [$wire getTechVia] }
                if {[[$via getTopLayer] getName] eq "M9"} { odb::dbSBox_destroy $wire }
            } elseif {[$wire getTechLayer] eq $m9} {
                foreach {from to} [list [$wire yMin] $south $north [$wire yMax]] {
                    if {$to > $from} {
                        odb::dbSBox_create $swire $m9 [$wire xMin] $from [$wire xMax] $to [$wire getWireShapeType]
                    }
                }
                odb::dbSBox_destroy $wire
                incr cuts
            }
        }
    }

    set bars {}
    foreach {strap_net column} $bump_straps {
        lappend bars [to_dbu [expr {$x + $column - $bar_half}] [expr {$y - $pad_half}] \
            [expr {$x + $column + $bar_half}] [expr {$y + $pad_half}]]
    }
    foreach row $pad_rows {
        lappend bars [to_dbu [expr {$x - $pad_half}] [expr {$y + $row - $bar_half}] \
            [expr {$x + $pad_half}] [expr {$y + $row + $bar_half}]]
    }
    set pin [odb::dbBPin_create [$block findBTerm $net]]
    foreach bar $bars {
        odb::dbSBox_create $pads($net) $m9 {*}$bar STRIPE
        odb::dbBox_create $pin $m9 {*}$bar
    }
    $pin setPlacementStatus FIRM
}
puts "grid: [llength $bumps] pads of [expr {2 * $pad_half}] um on M9, each [llength $bars] bars of $bump_width um,\
    $cuts straps of the other net cut"

check_power_grid -net VDD
check_power_grid -net VSS

# bump feed points: where the straps of the bump's net cross under its pad, on M9 and on M8, as sign-off's
# power sources
set points {VDD {} VSS {}}
set counts {VDD 0 VSS 0}
foreach bump $bumps {
    lassign $bump x y net
    dict incr counts $net
    foreach {column_net column} $bump_straps {
        if {$column_net ne $net} continue
        foreach {row_net row} $bump_straps {
            if {$row_net ne $net} continue
            foreach layer {M9 M8} {
                dict lappend points $net [format {["%s", %.3f, %.3f]} $layer [expr {$x + $column}] [expr {$y + $row}]]
            }
        }
    }
}
dict for {net count} $counts { puts "grid: $count $net bumps" }

set sources [open $::env(TOP_SOURCES) w]
puts $sources "# written by flow/top/pdn.tcl from the die and the bump map; rebuilt by make floorplan-top"
puts $sources "\[power\]"
dict for {net list} $points {
    puts $sources "sources.$net = \[\n    [join $list ",\n    "],\n\]"
}
close $sources

write_db $::env(TOP_BUILD)/pdn.odb
