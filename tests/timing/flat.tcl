# one corner a session, so that no clock arrival mixes the corners
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dec_top

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the top's wires, then each tile's own under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach k {0 1 2 3 4 5 6 7} {
    read_spef -path u_tile_$k $::env(FLAT_TILE_SPEF)
}

set report [open $::env(FLAT_OUT) w]
set failed 0

# slack of every path across the hierarchy
foreach {kind delay} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    if {$worst < 0} { incr failed }
    puts $report [format "%s %s %s %s: wns %.1f ps, tns %.1f ps" $verdict $mode $corner $kind $worst $total]
}

# a pin of an unused spare flop, which sits on its group's tie net
proc unused_spare {pin} {
    set net [get_nets -of_objects $pin]
    return [expr {[regexp {(^|/)spare_\d+_flop_\d+/[A-Z]+$} [get_full_name $pin]] && [llength $net] == 1
        && [regexp {(^|/)spare_\d+_low$} [get_full_name $net]]}]
}

# clock arrival at the top's own registers and at the tiles' registers
proc summary {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted { set sum [expr {$sum + $value}] }
    return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}
set arrivals [dict create top {} tile {}]
set unclocked {}
set spares 0
foreach pin [all_registers -clock_pins] {
    set level [expr {[string match u_tile_* [get_full_name $pin]] ? "tile" : "top"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # a clock pin on an undriven net has an arrival of 0 and no clock
    if {$early eq "" || $late eq "" || abs($late) > 1e6 || ![llength [get_property $pin clocks]]} {
        if {[unused_spare $pin]} {
            incr spares
            continue
        }
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict lappend arrivals $level [list $early $late]
}
if {[llength $unclocked]} {
    puts $report [format "FAIL %s %s clock: no arrival at %d register clock pins, such as %s" $mode $corner \
        [llength $unclocked] [join [lrange $unclocked 0 4] ", "]]
    incr failed
}
puts $report [format "INFO %s %s clock: %d unused spare flops, clock tied low" $mode $corner $spares]
set means {}
foreach level {top tile} {
    set pairs [dict get $arrivals $level]
    if {[llength $pairs] == 0} {
        puts $report "FAIL $mode $corner clock: no $level registers"
        incr failed
        continue
    }
    lassign [summary [lmap pair $pairs {lindex $pair 0}]] early_min early_mean -
    lassign [summary [lmap pair $pairs {lindex $pair 1}]] - late_mean late_max
    dict set means $level [expr {($early_mean + $late_mean) / 2}]
    dict set spans $level [list $early_min $late_max]
    puts $report [format "INFO %s %s insertion delay, %s registers (%d): %.1f to %.1f ps, mean %.1f ps" \
        $mode $corner $level [llength $pairs] $early_min $late_max [dict get $means $level]]
}
if {[dict size $means] == 2} {
    lassign [dict get $spans top] top_min top_max
    lassign [dict get $spans tile] tile_min tile_max
    puts $report [format "INFO %s %s skew top to tile: mean %.1f ps, tile late against top early %.1f ps, top late against tile early %.1f ps" \
        $mode $corner [expr {[dict get $means tile] - [dict get $means top]}] \
        [expr {$tile_max - $top_min}] [expr {$top_max - $tile_min}]]
}

# scan enable in shift
# scan_en is timed as data there. Every test enable of a scan flop or clock gate must have both checks,
# and its arrival counts from the port's own, which holds the port budget and the reference latency.
if {$mode eq "shift"} {
    set delay [expr {$corner eq "slow" ? "max" : "min"}]
    set port_path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $delay] 0]
    if {$port_path eq ""} {
        puts $report "FAIL $mode $corner scan_en: no timed path from the port"
        incr failed
    } else {
        set port_arrival [get_property [lindex [get_property $port_path points] 0] arrival]
        set insertion [dict create]
        set untimed {}
        foreach pin [get_pins -hierarchical */SE] {
            set name [get_full_name $pin]
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            set kind [expr {[string match ICG* $cell] ? "clock gates" : "scan flops"}]
            set level [expr {[string match u_tile_* $name] ? "tile" : "top"}]
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {$setup eq "" || $hold eq "" || abs($setup) > 1e6 || abs($hold) > 1e6} {
                if {![unused_spare $pin]} { lappend untimed $name }
                continue
            }
            set arrival [tcl::mathfunc::$delay [get_property $pin arrival_${delay}_rise] \
                [get_property $pin arrival_${delay}_fall]]
            dict lappend insertion "$level $kind" [list [expr {$arrival - $port_arrival}] $name]
        }
        set timed [tcl::mathop::+ 0 {*}[lmap {group pins} $insertion { llength $pins }]]
        if {[llength $untimed] || $timed == 0} {
            puts $report [format "FAIL %s %s scan_en: %d test enables timed, %d without a setup or hold check, such as %s" \
                $mode $corner $timed [llength $untimed] [join [lrange $untimed 0 4] ", "]]
            incr failed
        } else {
            puts $report [format "INFO %s %s scan_en: %d test enables timed" $mode $corner $timed]
        }
        dict for {group pins} $insertion {
            set sorted [lsort -real -index 0 $pins]
            lassign [lindex $sorted 0] nearest nearest_pin
            lassign [lindex $sorted end] farthest farthest_pin
            puts $report [format "INFO %s %s scan_en insertion, %s (%d): %.1f ps at %s to %.1f ps at %s" \
                $mode $corner $group [llength $pins] $nearest $nearest_pin $farthest $farthest_pin]
        }

        # what the top delivers at each tile's pin, counted as the tile's budget counts it: from the clock
        # arrival at the tile's registers, late for the latest and early for the earliest, with the top's port
        # budget counted from its own registers' arrival
        set register_means [dict create]
        foreach pin [all_registers -clock_pins] {
            set owner [lindex [split [get_full_name $pin] /] 0]
            if {![string match u_tile_* $owner]} { set owner top }
            set arrival [get_property $pin arrival_${delay}_rise]
            if {$arrival eq "" || abs($arrival) > 1e6} continue
            dict lappend register_means $owner $arrival
        }
        dict for {owner values} $register_means {
            dict set register_means $owner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
        # the top's own port budget in shift, as its constraints give it
        set port_budget [expr {$delay eq "max" ? 5000.0 : 0.0}]
        set delivered {}
        foreach k {0 1 2 3 4 5 6 7} {
            set loads [get_pins -of_objects [get_nets u_tile_$k/scan_en] -filter "direction == input"]
            set arrival [tcl::mathfunc::$delay {*}[lmap load $loads { get_property $load arrival_${delay}_fall }] \
                {*}[lmap load $loads { get_property $load arrival_${delay}_rise }]]
            set distribution [expr {$arrival - $port_arrival}]
            set at_tile [expr {$port_budget + $distribution + [dict get $register_means top] \
                - [dict get $register_means u_tile_$k]}]
            lappend delivered [list $at_tile u_tile_$k]
            puts $report [format "INFO %s %s scan_en at u_tile_%d: %.1f ps from the port, %.1f ps from the tile's clock arrival" \
                $mode $corner $k $distribution $at_tile]
        }
        set delivered [lsort -real -index 0 $delivered]
        puts $report [format "INFO %s %s scan_en at the tiles, from their clock arrival: %.1f ps (%s) to %.1f ps (%s)" \
            $mode $corner {*}[lindex $delivered 0] {*}[lindex $delivered end]]

        # settle time: how long before the next edge at clk a change of scan_en at its port still meets setup,
        # and how long after an edge it must wait to meet hold. A path found is freed by the next search, so
        # each is read at once.
        set period [get_property [get_clocks scan_clk] period]
        foreach {edge from} {rise -rise_from fall -fall_from} {
            set path [lindex [find_timing_paths $from [get_ports scan_en] -path_delay max] 0]
            set start [get_property [lindex [get_property $path points] 0] arrival]
            set settle [expr {$period - $start - [get_property $path slack]}]
            set settle_end [get_full_name [get_property $path endpoint]]
            set path [lindex [find_timing_paths $from [get_ports scan_en] -path_delay min] 0]
            set start [get_property [lindex [get_property $path points] 0] arrival]
            set wait [expr {$start - [get_property $path slack]}]
            set wait_end [get_full_name [get_property $path endpoint]]
            puts $report [format "INFO %s %s scan_en %s: settles %.1f ps before the next edge (%s), waits %.1f ps after an edge (%s)" \
                $mode $corner $edge $settle $settle_end $wait $wait_end]
        }
    }
}

# worst paths for the record
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(FLAT_OUT).paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(FLAT_OUT).paths

puts $report [expr {$failed ? "FLAT FAIL $mode" : "FLAT PASS $mode"}]
close $report
exit [expr {$failed ? 1 : 0}]
