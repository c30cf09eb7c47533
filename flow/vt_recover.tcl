# Threshold voltage recovery on a routed database, after repair: every SLVT
# cell whose paths keep their slack with a slower twin of the same footprint
# (RVT, else LVT) takes that twin, so that SLVT stays only on the cells of
# paths that need it. The twins have the same outline and pins, so no wire
# moves. Setup is timed at the slow corner on extracted parasitics; a swap is
# kept only if the worst setup slack through the cell stays at or above the
# margin and the design's worst setup slack does not fall, and every cell on
# which the margin binds keeps SLVT. Hold can only improve, since a slower cell
# adds delay.
# vt_recover margin_ps report_path: the caller has read the database,
# constraints and parasitics.
proc vt_cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc vt_recover {margin report_path} {
    set start_wns [sta::worst_slack -max]
    set floor [expr {min($start_wns, $margin)}]
    set candidates {}
    foreach cell [get_cells *] {
        set ref [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_SL $ref] || [regexp {^(FILLER|DECAP|TAPCELL)} $ref]} continue
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
        set slack [vt_cell_slack $cell]
        if {$slack < $margin} continue
        lappend candidates [list $slack $cell $ref]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set kept 0
    set swapped [dict create R 0 L 0]
    foreach entry $candidates {
        lassign $entry - cell ref
        if {[vt_cell_slack $cell] < $margin} {
            incr kept
            continue
        }
        set done 0
        foreach vt {R L} {
            regsub {_ASAP7_75t_SL$} $ref "_ASAP7_75t_$vt" twin
            set lib_cell [get_lib_cells -quiet */$twin]
            if {$lib_cell eq ""} continue
            replace_cell $cell [lindex $lib_cell 0]
            if {[vt_cell_slack $cell] >= $margin && [sta::worst_slack -max] >= $floor} {
                dict incr swapped $vt
                set done 1
                break
            }
            replace_cell $cell [lindex [get_lib_cells */$ref] 0]
        }
        if {!$done} { incr kept }
    }
    set channel [open $report_path w]
    puts $channel [format "vt recovery: margin %.1f ps, %d SLVT cells with slack over it of those free to change" \
        $margin [llength $candidates]]
    puts $channel [format "vt recovery: %d to RVT, %d to LVT, %d kept SLVT" [dict get $swapped R] [dict get $swapped L] $kept]
    puts $channel [format "vt recovery: setup wns %.1f ps before, %.1f ps after" $start_wns [sta::worst_slack -max]]
    close $channel
}
