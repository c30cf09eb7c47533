# Failing endpoints of a layout by class, one level, mode and corner a session.
# Setup is read at the slow corner and hold at both. Each failing endpoint is
# counted once, by its worst path, in one class:
#   S2      across the boundary into the tile: from a view, slot or control
#           input (tile alone), to a tile pin (top alone), or from a top
#           register to a tile register
#   record  across the boundary out of the tile: from a tile pin (top alone),
#           or from a tile register to a top register
#   S1      from a top register to a top register
#   S3-S5   from a tile register to a tile register
#   ports   from or to a port of the level; the tile's scan inputs and its
#           outputs when it stands alone
#   hold    every hold miss, whatever its path
# GAP_LEVEL: tile, top or flat. The report ends in GAP DONE; a session that
# cannot read its inputs or find a clock stops with an error and writes none.
set level $::env(GAP_LEVEL)
set mode $::env(GAP_MODE)
set corner $::env(GAP_CORNER)
foreach lib $::env(GAP_LIBS) { read_liberty $lib }
switch $level {
    tile {
        read_verilog $::env(GAP_TILE_NETLIST)
        link_design dec_tile
    }
    top {
        read_verilog $::env(GAP_TOP_NETLIST)
        link_design dec_top
    }
    flat {
        read_verilog $::env(GAP_TILE_NETLIST)
        read_verilog $::env(GAP_TOP_NETLIST)
        link_design dec_top
    }
    default { error "GAP_LEVEL must be tile, top or flat, not $level" }
}
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] != 1} { error "expected one clock in $::env(GAP_SDC), found [llength [all_clocks]]" }
switch $level {
    tile { read_spef $::env(GAP_TILE_SPEF) }
    top { read_spef $::env(GAP_TOP_SPEF) }
    flat {
        read_spef $::env(GAP_TOP_SPEF)
        foreach k {0 1 2 3 4 5 6 7} { read_spef -path u_tile_$k $::env(GAP_TILE_SPEF) }
    }
}

# where a path point lies: a port of the level, a tile pin seen from the top
# alone, a register of the tile, or a register of the top
proc side {name} {
    global level
    if {[string first / $name] < 0} { return port }
    if {$level eq "tile"} { return tile }
    if {[regexp {^u_tile_\d+/[^/]+$} $name] && $level eq "top"} { return macro }
    if {[string match u_tile_* $name]} { return tile }
    return top
}

proc class_of {from to} {
    global level
    set a [side $from]
    set b [side $to]
    if {$a eq "port" || $b eq "port"} {
        # a tile's view, slot and control inputs are the boundary when the
        # tile stands alone; its scan inputs and its outputs are its ports
        if {$level eq "tile" && $a eq "port" && $b ne "port" && ![string match scan_in* $from]} { return S2 }
        return ports
    }
    if {$b eq "macro"} { return S2 }
    if {$a eq "macro"} { return record }
    if {$a eq "top" && $b eq "tile"} { return S2 }
    if {$a eq "tile" && $b eq "top"} { return record }
    if {$a eq "top" && $b eq "top"} { return S1 }
    return S3-S5
}

set report [open $::env(GAP_OUT).new w]
set checks [expr {$corner eq "slow" ? {setup max hold min} : {hold min}}]
foreach {kind delay} $checks {
    set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
    puts $report [format "TOTAL %s %s %s %s wns %.1f tns %.1f" $level $mode $corner $kind $worst $total]
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack]
    set classes [dict create]
    foreach path $paths {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set class [expr {$kind eq "hold" ? "hold" : [class_of $from $to]}]
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 $slack 0.0 $from $to]
        }
        lassign [dict get $classes $class] count worst_slack tns worst_from worst_to
        dict set classes $class [list [incr count] $worst_slack [expr {$tns + $slack}] $worst_from $worst_to]
    }
    foreach class [lsort [dict keys $classes]] {
        lassign [dict get $classes $class] count worst_slack tns worst_from worst_to
        puts $report [format "CLASS %s %s %s %s %s count %d wns %.1f tns %.1f from %s to %s" $level $mode $corner \
            $kind $class $count $worst_slack $tns $worst_from $worst_to]
    }
    if {[llength $paths]} {
        report_checks -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} \
            > $::env(GAP_OUT).$kind.path
    }
}
puts $report "GAP DONE $level $mode $corner"
close $report
file rename -force $::env(GAP_OUT).new $::env(GAP_OUT)
