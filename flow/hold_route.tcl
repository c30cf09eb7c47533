# routing of a few nets on a routed database with every other net held
# The detailed router moves wires of routed nets to make way for new ones, so
# each held net's wire is detached and its shapes stand in as special wiring,
# which the router never changes. The wires go back unchanged afterwards.

proc hold_nets {block routed} {
    set held {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[lsearch -exact $routed [$net getName]] >= 0} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set via_box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$box xMin] - [$via_box xMin]}] \
                    [expr {[$box yMin] - [$via_box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire]
    }
    return $held
}

proc release_nets {held} {
    foreach entry $held {
        lassign $entry net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

# global and detailed route of the nets that have no wire, the others held
proc route_new_nets {block report} {
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend open [$net getName]
    }
    set held [hold_nets $block $open]
    puts "hold_route: [llength $open] nets to route, [llength $held] held"
    global_route -congestion_report_file $report.congestion.rpt
    detailed_route -output_drc $report.drc.rpt -droute_end_iter 64
    release_nets $held
    if {[file size $report.drc.rpt]} { error "the route of the new nets leaves violations, see $report.drc.rpt" }
    return $open
}

# nets of the clock network: from every clock pin back through buffers,
# inverters and clock gates to the source
proc clock_net_names {block} {
    set found {}
    set queue {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend queue $net
                break
            }
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB|CKINV|ICG)} [[$inst getMaster] getName]]} continue
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set name [[$input getMTerm] getName]
                if {$name in {A CLK}} { lappend queue [$input getNet] }
            }
        }
    }
    return [dict keys $found]
}
