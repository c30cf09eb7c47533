# isolation gates beside their tile's view pins
# A tile's view pin is isolated when the gate that drives it reads the tile's
# iso register, directly or through inverters and buffers. Each such gate is
# set just outside the tile's keep-out, level with its pin, and held there
# through global placement, so that the view's buffering ends at the gate and
# the gate drives only a short stub into the tile.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set iso_gap [expr {round(1.3 * $dbu)}]
set isolation_gates {}
set isolated_tiles {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc input_nets {inst} {
    return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
}

# the register behind a net, through cells of one input
# register names keep the synthesized bus index, whose brackets the database escapes
proc register_behind {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set inst [driver_of $net]
        if {$inst eq "NULL"} { return NULL }
        if {[[$inst getMaster] isSequential]} { return $inst }
        set inputs [input_nets $inst]
        if {[llength $inputs] != 1} { return NULL }
        set net [lindex $inputs 0]
    }
    return NULL
}

foreach tile [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
    set slot [string range [$tile getName] [string length u_tile_] end]
    set pattern "*iso_q\\\[$slot\\\]*"
    set gates {}
    set plain 0
    foreach pin [$tile getITerms] {
        if {![string match win_bytes* [[$pin getMTerm] getName]]} continue
        set gate [driver_of [$pin getNet]]
        set isolated 0
        if {$gate ne "NULL" && ![[$gate getMaster] isSequential]} {
            foreach net [input_nets $gate] {
                set register [register_behind $net]
                if {$register ne "NULL" && [string match $pattern [string map {\\ {}} [$register getName]]]} { set isolated 1 }
            }
        }
        if {$isolated} {
            lappend gates [list $gate $pin]
        } else {
            incr plain
        }
    }
    if {![llength $gates]} continue
    if {$plain} {
        error "isolation: [$tile getName] has [llength $gates] isolated view pins and $plain without a gate"
    }

    # each gate level with its pin, beyond the keep-out on the spine side
    set box [$tile getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach entry $gates {
        lassign $entry gate pin
        lassign [$pin getAvgXY] found pin_x pin_y
        set master [$gate getMaster]
        if {$pin_y < $centre_y} {
            set y [expr {[$box yMin] - $iso_gap - [$master getHeight]}]
        } else {
            set y [expr {[$box yMax] + $iso_gap}]
        }
        $gate setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
        $gate setPlacementStatus FIRM
        lappend isolation_gates $gate
        dict lappend isolated_tiles [$tile getName] $gate
    }
    puts [format "isolation: %s, %d view gates set beside its pins" [$tile getName] [llength $gates]]
}

if {![llength $isolation_gates]} {
    error "isolation: no tile has isolated view pins"
}
