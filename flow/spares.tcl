# spare groups on free sites of a routed database
# A group goes on the free sites nearest its point. Fill and decap on those
# sites give way, and no other cell moves. Sites under routed wire on M1 to M2
# are taken last, since such wire can shut the spares' pins in, and sites under
# the wire of clock nets and of nets with little slack are never taken.
# the types that a group holds once go nearest its point, then the flops,
# which need the longest run of free sites
set spare_group_cells {
    aoi22_0 AOI22xp5 oai22_0 OAI22xp5
    xnor2_0 XNOR2xp5 buf_0 BUFx2
    flop_0 SDFHx1 flop_1 SDFHx1
    inv_0 INVx2 inv_1 INVx2
    nand2_0 NAND2xp5 nand2_1 NAND2xp5
    nor2_0 NOR2xp33 nor2_1 NOR2xp33
    tie TIELOx1
}
set spare_reach_rows 8
set spare_reach_x 2500
# a nanometre of wire over a spare weighs as much as this many nanometres of
# distance from the group's point; clock wire is never covered
set spare_wire_weight 4
# the cells of a pair stand this far to either side of the group's point; the
# level sets it to a quarter of its grid's pitch
set spare_pair_offset 0
# wire this close to a spare's edge counts as over it
set spare_keep_off 100

proc spare_is_fill {master} {
    return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# a box's rows: the index of every row that it overlaps
proc rows_of {x0 y0 x1 y1} {
    global spare_rows spare_by_y spare_row_origin spare_row_height
    set found {}
    set first [expr {($y0 - $spare_row_origin) / $spare_row_height}]
    set last [expr {($y1 - 1 - $spare_row_origin) / $spare_row_height}]
    for {set k $first} {$k <= $last} {incr k} {
        set y [expr {$spare_row_origin + $k * $spare_row_height}]
        if {![dict exists $spare_by_y $y]} continue
        foreach index [dict get $spare_by_y $y] {
            set row [dict get $spare_rows $index]
            if {$x1 <= [dict get $row x_low] || $x0 >= [dict get $row x_high]} continue
            lappend found $index
        }
    }
    return $found
}

# nets whose paths have little slack, by the extracted routes: wire of theirs
# that would have to be routed again is never covered, like clock wire
proc spare_critical_nets {block setup_margin hold_margin} {
    set critical {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {($setup ne "" && $setup < $setup_margin) || ($hold ne "" && $hold < $hold_margin)} {
                dict set critical [$net getName] 1
                break
            }
        }
    }
    return $critical
}

# rows with their taken sites, fill, and routed wire on M1, V1 and M2
proc spare_row_map {block {critical {}}} {
    global spare_rows spare_wires spare_fill spare_by_y spare_row_origin spare_row_height spare_keep_off
    array unset spare_wires
    array unset spare_fill
    set spare_rows {}
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] \
            [[$row getSite] getHeight] [$row getOrient]]
    }
    set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]

    # rows by height: index lists keyed by y
    set spare_by_y {}
    set index 0
    foreach row $rows {
        lassign $row y x_low x_high site height orient
        dict set spare_rows $index [dict create y $y x_low $x_low x_high $x_high site $site height $height \
            orient $orient busy {}]
        dict lappend spare_by_y $y $index
        set spare_wires($index) {}
        set spare_fill($index) {}
        incr index
    }
    set spare_row_height [lindex $rows 0 4]
    set spare_row_origin [lindex $rows 0 0]

    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set fill [spare_is_fill [$inst getMaster]]
        foreach index [rows_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$fill} {
                lappend spare_fill($index) [list [$box xMin] [$box xMax] $inst]
            } else {
                dict set spare_rows $index busy [concat [dict get $spare_rows $index busy] \
                    [list [list [$box xMin] [$box xMax]]]]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach index [rows_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            dict set spare_rows $index busy [concat [dict get $spare_rows $index busy] \
                [list [list [$box xMin] [$box xMax]]]]
        }
    }
    dict for {index row} $spare_rows {
        dict set spare_rows $index busy [lsort -integer -index 0 [dict get $row busy]]
    }

    set clocks {}
    foreach name [clock_net_names $block] { dict set clocks $name 1 }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set clock [expr {[dict exists $clocks [$net getName]] || [dict exists $critical [$net getName]]}]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} continue
                if {[[$via getBottomLayer] getName] ne "M1"} continue
            } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
                continue
            }
            set box [$shape getBox]
            foreach index [rows_of [$box xMin] [expr {[$box yMin] - $spare_keep_off}] [$box xMax] \
                    [expr {[$box yMax] + $spare_keep_off}]] {
                lappend spare_wires($index) [list [expr {[$box xMin] - $spare_keep_off}] \
                    [expr {[$box xMax] + $spare_keep_off}] $clock]
            }
        }
    }
}

# length of routed wire over x0 to x1 of a row, or -1 under clock wire
proc spare_wire_over {wires x0 x1} {
    set length 0
    foreach entry $wires {
        lassign $entry w0 w1 clock
        if {$w1 <= $x0 || $w0 >= $x1} continue
        if {$clock} { return -1 }
        incr length [expr {min($w1, $x1) - max($w0, $x0)}]
    }
    return $length
}

# the best legal x for a cell of this width in a row near x_centre, as {cost x}
proc spare_fit {index x_centre width wires reach} {
    global spare_rows spare_wire_weight
    set row [dict get $spare_rows $index]
    set site [dict get $row site]
    set x_low [dict get $row x_low]
    set x_high [dict get $row x_high]
    set best {}
    set start $x_low
    foreach span [concat [dict get $row busy] [list [list $x_high $x_high]]] {
        lassign $span b0 b1
        set free_low [expr {$x_low + (($start - $x_low + $site - 1) / $site) * $site}]
        set free_high [expr {$b0 - $width}]
        set from [expr {max($free_low, $x_centre - $reach - $width / 2)}]
        set from [expr {$x_low + (($from - $x_low + $site - 1) / $site) * $site}]
        set to [expr {min($free_high, $x_centre + $reach - $width / 2)}]
        for {set x $from} {$x <= $to} {incr x $site} {
            set over [spare_wire_over $wires $x [expr {$x + $width}]]
            if {$over < 0} continue
            set cost [expr {abs($x + $width / 2 - $x_centre) + $spare_wire_weight * $over}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x] }
        }
        set start [expr {max($start, $b1)}]
    }
    return $best
}

# one group around the point (x, y) in database units, named prefix_*, on
# the rows nearest it
proc spare_group {block prefix x y {rows 0}} {
    global spare_rows spare_fill spare_wires spare_group_cells spare_reach_rows spare_reach_x spare_pair_offset
    if {!$rows} { set rows $spare_reach_rows }
    set db [ord::get_db]
    set order {}
    dict for {index row} $spare_rows {
        set centre [expr {[dict get $row y] + [dict get $row height] / 2}]
        if {$x < [dict get $row x_low] - 5000 || $x > [dict get $row x_high] + 5000} continue
        lappend order [list [expr {abs($centre - $y)}] $index]
    }
    set order [lsort -integer -index 0 $order]
    set heights {}
    set near {}
    foreach entry $order {
        set height [dict get $spare_rows [lindex $entry 1] y]
        if {[lsearch -exact $heights $height] < 0} { lappend heights $height }
        if {[llength $heights] > $rows} break
        lappend near $entry
    }

    # wire near the point, by row
    set window {}
    foreach entry $near {
        set index [lindex $entry 1]
        set kept {}
        foreach wire $spare_wires($index) {
            lassign $wire w0 w1
            if {$w1 < $x - 8 * $spare_reach_x - $spare_pair_offset - 2000
                || $w0 > $x + 8 * $spare_reach_x + $spare_pair_offset + 2000} continue
            lappend kept $wire
        }
        dict set window $index $kept
    }

    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set placed {}
    foreach {suffix cell} $spare_group_cells {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        if {$master eq "NULL"} { error "no master ${cell}_ASAP7_75t_R" }
        set width [$master getWidth]

        # the two cells of a pair aim at either side of the point, which
        # shortens the way to the nearer one from the edges of the group's area
        set target $x
        if {[regexp {^(inv|nand2|nor2|flop)_([01])$} $suffix -> kind side]} {
            set target [expr {$x + ($side ? 1 : -1) * $spare_pair_offset}]
        }

        # the window widens until the cell fits
        set best {}
        for {set reach $spare_reach_x} {![llength $best] && $reach <= 8 * $spare_reach_x} {incr reach $spare_reach_x} {
            foreach entry $near {
                lassign $entry dy index
                set fit [spare_fit $index $target $width [dict get $window $index] $reach]
                if {![llength $fit]} continue
                set cost [expr {[lindex $fit 0] + $dy}]
                if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $index [lindex $fit 1]] }
            }
        }
        if {![llength $best]} {
            error "no free site for ${prefix}_$suffix near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
        }
        lassign $best cost index fit
        set row [dict get $spare_rows $index]
        dict set spare_rows $index busy [lsort -integer -index 0 [concat [dict get $row busy] \
            [list [list $fit [expr {$fit + $width}]]]]]

        # fill on these sites gives way
        set kept {}
        foreach entry $spare_fill($index) {
            lassign $entry f0 f1 filler
            if {$f1 <= $fit || $f0 >= $fit + $width} {
                lappend kept $entry
            } else {
                odb::dbInst_destroy $filler
            }
        }
        set spare_fill($index) $kept

        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient [dict get $row orient]
        $inst setLocation $fit [dict get $row y]
        $inst setPlacementStatus PLACED
        lappend placed $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal] || ($suffix eq "tie" && [$iterm isOutputSignal])} { $iterm connect $tie_net }
        }
    }
    return $placed
}

# nets with wire on M1, V1 or M2 over a spare, or within spacing of its
# edge, lose that wire, to be routed again with the spares' own nets
proc spare_free_nets {block spares {critical {}}} {
    global spare_keep_off
    set clocks $critical
    foreach name [clock_net_names $block] { dict set clocks $name 1 }
    set boxes {}
    foreach inst $spares {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $spare_keep_off}] [expr {[$box yMin] - $spare_keep_off}] \
            [expr {[$box xMax] + $spare_keep_off}] [expr {[$box yMax] + $spare_keep_off}]]
    }
    set freed {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set over 0
        $shapes begin $wire
        while {!$over && [$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
            } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
                continue
            }
            set box [$shape getBox]
            foreach spare $boxes {
                lassign $spare x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    set over 1
                    break
                }
            }
        }
        if {$over} {
            if {[dict exists $clocks [$net getName]]} { error "clock or critical net [$net getName] passes over a spare" }
            odb::dbWire_destroy $wire
            lappend freed [$net getName]
        }
    }
    return $freed
}

# groups, cells and the nets routed again
proc spare_report {path points spares freed routed} {
    set channel [open $path w]
    puts $channel "groups: [llength $points], cells: [llength $spares]"
    foreach point $points {
        lassign $point prefix x y
        puts $channel [format "%s at %.3f %.3f um" $prefix [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        foreach inst $spares {
            if {![string match ${prefix}_* [$inst getName]]} continue
            set box [$inst getBBox]
            puts $channel [format "  %-18s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
                [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        }
    }
    puts $channel "nets routed again, whose wire lay over a spare: [llength $freed]"
    foreach name $freed { puts $channel "  $name" }
    puts $channel "nets routed: [llength $routed]"
    close $channel
}
