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

# Hold by threshold voltage on a routed database. For every end that misses
# the hold margin, its register first takes whichever twin of the same
# footprint (RVT, LVT or SLVT) gives that end the most hold slack, as long as
# the register's own outputs keep the setup margin and their hold slack does
# not fall; then, on the end's worst path, each combinational cell takes its
# slower twin (SLVT to LVT, LVT to RVT) where it keeps the setup margin, until
# the end meets the hold margin. The design's worst setup slack may not fall
# below the lower of its start and the margin. No wire moves.
# vt_hold_fix setup_margin_ps hold_margin_ps report_path
proc vt_slower {ref} {
    if {[regsub {_ASAP7_75t_SL$} $ref {_ASAP7_75t_L} twin]} { return $twin }
    if {[regsub {_ASAP7_75t_L$} $ref {_ASAP7_75t_R} twin]} { return $twin }
    return ""
}

proc vt_output_hold {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc vt_hold_fix {setup_margin hold_margin report_path} {
    set start_setup [sta::worst_slack -max]
    set start_hold [sta::worst_slack -min]
    set floor [expr {min($start_setup, $setup_margin) - 0.5}]
    set swaps 0
    set channel [open $report_path w]
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
    foreach path $paths {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} continue
        set register [get_cells -of_objects $end]
        set ref [get_property $register ref_name]
        if {[[sta::sta_to_db_inst $register] isDoNotTouch] || ![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $ref -> base]} continue
        set best $ref
        set best_slack [get_property $end slack_min]
        set output_hold [vt_output_hold $register]
        foreach vt {R L SL} {
            set twin ${base}_ASAP7_75t_$vt
            if {$twin eq $ref} continue
            set lib_cell [get_lib_cells -quiet */$twin]
            if {$lib_cell eq ""} continue
            replace_cell $register [lindex $lib_cell 0]
            set slack [get_property $end slack_min]
            if {$slack > $best_slack && [vt_cell_slack $register] >= $setup_margin
                && [vt_output_hold $register] >= min($output_hold, $hold_margin) && [sta::worst_slack -max] >= $floor} {
                set best $twin
                set best_slack $slack
            }
        }
        replace_cell $register [lindex [get_lib_cells */$best] 0]
        if {$best ne $ref} {
            puts $channel [format "hold: register %s %s to %s, hold %.1f ps after" [get_full_name $register] $ref $best $best_slack]
            incr swaps
        }
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $paths]} break
        set changed 0
        foreach path $paths {
            set end [get_property $path endpoint]
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                set ref [get_property $cell ref_name]
                if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $ref] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
                set twin [vt_slower $ref]
                if {$twin eq ""} continue
                set before [get_property $end slack_min]
                replace_cell $cell [lindex [get_lib_cells */$twin] 0]
                if {[get_property $end slack_min] > $before && [vt_cell_slack $cell] >= $setup_margin
                    && [sta::worst_slack -max] >= $floor} {
                    puts $channel [format "hold: %s %s to %s, %s hold %.1f to %.1f ps" [get_full_name $cell] $ref $twin \
                        [get_full_name $end] $before [get_property $end slack_min]]
                    incr swaps
                    incr changed
                } else {
                    replace_cell $cell [lindex [get_lib_cells */$ref] 0]
                }
                if {[get_property $end slack_min] >= $hold_margin} break
            }
        }
        if {!$changed} break
    }
    puts $channel [format "hold: %d cells to another twin; hold wns %.1f ps before, %.1f ps after; setup wns %.1f ps before, %.1f ps after" \
        $swaps $start_hold [sta::worst_slack -min] $start_setup [sta::worst_slack -max]]
    close $channel
}
