# Input buffers beside their pins, on the routed tile. A tile input whose pin
# reaches its port buffer over more than PORT_BUFFER_REACH um of wire shows the
# top that wire as pin capacitance, and in the top each net of the view drives
# the same pin on several tiles, so the top's buffer chains carry it several
# times over. Each such buffer moves to the free place nearest its pin: sites
# that hold nothing or only filler and decap, and no clock wire on M1 or M2
# within twice the margin below. The pin's net, the buffer's output net and the
# signal nets whose M1 or M2 wire crosses the new place are routed again with
# every other net held, and the freed sites are filled again. No other cell
# moves and no cell is added or resized. Setup lost on the moved buffers' paths
# is then won back by faster twins of the same footprint, and the last hold
# misses are mended by slower ones, as in the threshold voltage stage.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. vt_recover.tcl]
source [file join [file dirname [info script]] .. hold_route.tcl]
set_routing_layers -signal M2-M6 -clock M4-M6
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# parasitics of the routes, brought to the timer through a SPEF
proc extract_for_timing {path} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $path
    read_spef $path
}

# the worst setup slack ahead of the change, on the extracted routes
extract_for_timing $::env(TILE_OUT).before.spef
set start_wns [sta::worst_slack -max]
puts [format "port buffers: setup wns %.1f ps ahead of the change" $start_wns]

set block [ord::get_db_block]
set report $::env(TILE_OUT)
set dbu [$block getDefUnits]
set reach [expr {round($::env(PORT_BUFFER_REACH) * $dbu)}]

proc is_fill {inst} { return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] }

# rows and their sites: for each row, its y, height, first x, site width,
# count and orientation
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [expr {[$box yMax] - [$box yMin]}] [$box xMin] [$row getSpacing] \
        [$row getSiteCount] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

# occupancy: for each row, the sites that a cell other than filler holds
proc occupancy {block rows} {
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[is_fill $inst] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set index 0
        foreach row $rows {
            lassign $row y height x0 step count
            if {[$box yMin] < $y + $height && [$box yMax] > $y} {
                set first [expr {max(0, ([$box xMin] - $x0) / $step)}]
                set last [expr {min($count - 1, ([$box xMax] - $x0 - 1) / $step)}]
                for {set site $first} {$site <= $last} {incr site} { dict set taken $index,$site 1 }
            }
            incr index
        }
    }
    return $taken
}

# the ports to mend, longest wire first
set targets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "input [$bterm getName] has no wire" }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set length [$wire getLength]
    if {$length <= $reach} continue
    lappend targets [list $length $bterm $inst]
}
set targets [lsort -integer -decreasing -index 0 $targets]
puts "port buffers: [llength $targets] inputs reach their buffer over more than $::env(PORT_BUFFER_REACH) um"

# lower-layer wire of the clock network, which must keep its routes: the
# sites under it, widened by twice the margin below, count as taken
proc lower_boxes {wire} {
    set boxes {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in {M1 M2}} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    return $boxes
}

set channel [open $report.ports.rpt w]
set taken [occupancy $block $rows]
set margin [expr {round(0.2 * $dbu)}]
set blocked [dict create]
set clock_nets [clock_net_names $block]
foreach name $clock_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    foreach box [lower_boxes $wire] {
        lassign $box x0 y0 x1 y1
        set index 0
        foreach row $rows {
            lassign $row y height rx step count
            if {$y0 - 2 * $margin < $y + $height && $y1 + 2 * $margin > $y} {
                set first [expr {max(0, ($x0 - 2 * $margin - $rx) / $step)}]
                set last [expr {min($count - 1, ($x1 + 2 * $margin - $rx) / $step)}]
                for {set site $first} {$site <= $last} {incr site} { dict set blocked $index,$site 1 }
            }
            incr index
        }
    }
}
set unrouted {}
set moved {}
foreach target $targets {
    lassign $target length bterm inst
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set master [$inst getMaster]
    set width [$master getWidth]
    set old [$inst getBBox]
    set old_distance [expr {abs(([$old xMin] + [$old xMax]) / 2 - $px) + abs(([$old yMin] + [$old yMax]) / 2 - $py)}]
    # sites the buffer holds now count as free for itself
    set own {}
    set index 0
    foreach row $rows {
        lassign $row y height x0 step count
        if {[$old yMin] < $y + $height && [$old yMax] > $y} {
            for {set site [expr {([$old xMin] - $x0) / $step}]} {$site < ([$old xMax] - $x0) / $step} {incr site} {
                lappend own $index,$site
            }
        }
        incr index
    }
    foreach key $own { dict unset taken $key }
    # nearest free span of the buffer's width to the pin
    set best {}
    set best_cost 1e30
    set index 0
    foreach row $rows {
        lassign $row y height x0 step count orient
        set dy [expr {abs($y + $height / 2 - $py)}]
        if {$dy >= $best_cost || [$master getHeight] != $height} { incr index; continue }
        set sites [expr {($width + $step - 1) / $step}]
        set centre [expr {($px - $x0 - $width / 2) / $step}]
        for {set offset 0} {$offset < $count} {incr offset} {
            if {$dy + $offset * $step >= $best_cost} break
            foreach start [list [expr {$centre - $offset}] [expr {$centre + $offset}]] {
                if {$start < 0 || $start + $sites > $count} continue
                set free 1
                for {set site $start} {$site < $start + $sites} {incr site} {
                    if {[dict exists $taken $index,$site] || [dict exists $blocked $index,$site]} { set free 0; break }
                }
                if {!$free} continue
                set x [expr {$x0 + $start * $step}]
                set cost [expr {abs($x + $width / 2 - $px) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $index $start $sites $x $y $orient]
                }
            }
        }
        incr index
    }
    if {![llength $best] || $best_cost >= $old_distance} {
        foreach key $own { dict set taken $key 1 }
        puts $channel [format "%s %s: kept, no free place nearer than %.2f um" [$bterm getName] [$inst getName] \
            [expr {double($old_distance) / $dbu}]]
        continue
    }
    lassign $best index start sites x y orient
    # filler and decap on the new place give way
    foreach other [$block getInsts] {
        if {![is_fill $other]} continue
        set obox [$other getBBox]
        if {[$obox xMin] < $x + $width && [$obox xMax] > $x && [$obox yMin] < $y + [$master getHeight] && [$obox yMax] > $y} {
            odb::dbInst_destroy $other
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    for {set site $start} {$site < $start + $sites} {incr site} { dict set taken $index,$site 1 }
    foreach net [list [$bterm getNet] [[$inst findITerm Y] getNet]] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend unrouted [$net getName]
    }
    lappend moved [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $width + $margin}] \
        [expr {$y + [$master getHeight] + $margin}]]
    puts $channel [format "%s %s: %.2f um of pin wire, buffer %.2f um from its pin, now %.2f um" [$bterm getName] \
        [$inst getName] [expr {double($length) / $dbu}] [expr {double($old_distance) / $dbu}] [expr {double($best_cost) / $dbu}]]
}

# signal nets whose wire on the lower layers crosses a moved buffer's new
# place, widened by the margin, would shut its pins in: they lose their wire
# and are routed again too (no clock wire lies there, see above)
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    foreach box [lower_boxes $wire] {
        lassign $box bx0 by0 bx1 by1
        foreach area $moved {
            lassign $area x0 y0 x1 y1
            if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { set hit 1; break }
        }
        if {$hit} break
    }
    if {!$hit} continue
    if {[lsearch -exact $clock_nets [$net getName]] >= 0} { error "clock net [$net getName] crosses a moved buffer" }
    odb::dbWire_destroy $wire
    lappend unrouted [$net getName]
    incr crossing
}
puts $channel "$crossing nets that crossed a new place routed again"
close $channel

# the freed sites filled again, of each threshold voltage as in the route
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement

# the moved buffers' nets routed again, every other net held
set routed [route_new_nets $block $report]
puts "port buffers: [llength $routed] nets routed again"
if {[llength $routed] != [llength $unrouted]} {
    error "[llength $unrouted] nets lost their wire and [llength $routed] were routed"
}

# timing on the extracted routes: the setup lost on the paths of the moved
# buffers, which now drive the wire that their pins had, won back by faster
# twins of the same footprint (RVT to LVT, LVT to SLVT) on each worse end's
# path, as far as the start's worst setup slack or the margin, whichever is
# lower, and only where the cell keeps the hold margin; then the last hold
# misses
extract_for_timing $report.spef
proc vt_faster {ref} {
    if {[regsub {_ASAP7_75t_R$} $ref {_ASAP7_75t_L} twin]} { return $twin }
    if {[regsub {_ASAP7_75t_L$} $ref {_ASAP7_75t_SL} twin]} { return $twin }
    return ""
}

proc vt_setup_fix {target hold_margin report_path} {
    set start_setup [sta::worst_slack -max]
    set start_hold [sta::worst_slack -min]
    set hold_floor [expr {min($start_hold, $hold_margin)}]
    set swaps 0
    set channel [open $report_path w]
    for {set pass 0} {$pass < 4} {incr pass} {
        set paths [find_timing_paths -path_delay max -slack_max $target -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $paths]} break
        set changed 0
        foreach path $paths {
            set end [get_property $path endpoint]
            foreach point [get_property $path points] {
                if {[get_property $end slack_max] >= $target} break
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                set ref [get_property $cell ref_name]
                if {[regexp {^(ICG|TIE)} $ref] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
                set twin [vt_faster $ref]
                if {$twin eq ""} continue
                set before [get_property $end slack_max]
                replace_cell $cell [lindex [get_lib_cells */$twin] 0]
                if {[get_property $end slack_max] > $before && [vt_output_hold $cell] >= $hold_floor
                    && [sta::worst_slack -min] >= $hold_floor} {
                    puts $channel [format "setup: %s %s to %s, %s setup %.1f to %.1f ps" [get_full_name $cell] $ref $twin \
                        [get_full_name $end] $before [get_property $end slack_max]]
                    incr swaps
                    incr changed
                } else {
                    replace_cell $cell [lindex [get_lib_cells */$ref] 0]
                }
            }
        }
        if {!$changed} break
    }
    puts $channel [format "setup: %d cells to a faster twin; setup wns %.1f ps before, %.1f ps after; hold wns %.1f ps before, %.1f ps after" \
        $swaps $start_setup [sta::worst_slack -max] $start_hold [sta::worst_slack -min]]
    close $channel
}

set target [expr {min($start_wns, $::env(VT_MARGIN))}]
vt_setup_fix $target $::env(VT_HOLD_MARGIN) $report.setup.rpt
vt_hold_fix $::env(VT_HOLD_SETUP_MARGIN) $::env(VT_HOLD_MARGIN) $report.hold.rpt
report_worst_slack -max > $report.wns.rpt
report_tns >> $report.wns.rpt
report_worst_slack -min >> $report.wns.rpt

write_db $report.odb
write_def $report.def
