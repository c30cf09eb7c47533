source flow/top/libs.tcl
read_db $::env(TOP_BUILD)/placed.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# clock tree
# clk enters over the central channel and the tree's sinks span both tile rows and the spine, so its root
# lands at the spine's centre. The tiles' clk pins count as sinks with the insertion delay of their timing
# views, which the tree balances against the top's own registers. The skew bound keeps the tree from
# spending skew on data paths, since the port registers are held to the mean arrival.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30
set_propagated_clock [all_clocks]

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# repair behind the tree, setup at SS and hold at SS and FF
# Setup repair changes only the cells of failing paths. Sizing every cell at once upsized the broadcast's
# trunk buffers on paths that met, for 1.2 mW more in the virus.
estimate_parasitics -placement
repair_timing -setup {*}$::env(TOP_REPAIR_SETUP)
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

write_db $::env(TOP_BUILD)/cts.odb
write_def $::env(TOP_BUILD)/cts.def

# reports
set report $::env(TOP_BUILD)/cts
report_clock_skew > $report.skew.rpt
report_clock_skew -include_internal_latency >> $report.skew.rpt
foreach corner {slow fast} {
    report_clock_latency -corner $corner -include_internal_latency >> $report.skew.rpt
}
report_checks -path_delay max -group_path_count 20 -digits 1 > $report.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# clock arrival at the top's registers and at the tiles' registers. A tile's registers see the arrival at its
# clk pin plus the insertion delay inside it, which its view gives as clock tree paths by the pin's slew.
proc view_insertion {view kind slew} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
    set at [string first "cell_rise(" $text $at]
    set template [string range $text [expr {$at + 10}] [expr {[string first ")" $text $at] - 1}]]
    set at [string first {values("} $text $at]
    set values [split [string range $text [expr {$at + 8}] [expr {[string first {")} $text $at] - 1}]] ,]
    set at [string first "lu_table_template($template)" $text]
    set at [string first {index_1("} $text $at]
    set slews [split [string range $text [expr {$at + 9}] [expr {[string first {")} $text $at] - 1}]] ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set low [lindex $slews [expr {$i - 1}]]
    set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
    set before [lindex $values [expr {$i - 1}]]
    return [expr {$before + $share * ([lindex $values $i] - $before)}]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set summary [open $report.summary.rpt w]
puts $summary [format "setup wns %.1f ps, tns %.1f ps at SS, after the tree" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold wns %.1f ps at SS and FF, after the tree" [sta::worst_slack -min]]
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
lassign [$root getLocation] root_x root_y
puts $summary [format "tree root %s at %.1f %.1f um" [$root getName] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

set top_pins {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend top_pins [get_pins [$inst getName]/CLK] }
}
foreach {edge corner view} [list max SS $::env(TILE_LIB_SLOW) min FF $::env(TILE_LIB_FAST)] {
    set top [lmap pin $top_pins { get_property $pin arrival_${edge}_rise }]
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    puts $summary [format "%s %s arrival: top registers %.1f to %.1f ps, mean %.1f (%d registers)" $corner $edge \
        [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $top_mean [llength $top]]
    set all $top
    set tiles {}
    foreach k {0 1 2 3 4 5 6 7} {
        set pin [get_pins u_tile_$k/clk]
        set arrival [get_property $pin arrival_${edge}_rise]
        set slew [get_property $pin slew_${edge}_rise]
        set early [expr {$arrival + [view_insertion $view min $slew]}]
        set late [expr {$arrival + [view_insertion $view max $slew]}]
        lappend all $early $late
        lappend tiles [expr {($early + $late) / 2}]
        puts $summary [format "%s %s arrival: u_tile_%d clk pin %.1f ps, its registers %.1f to %.1f ps" \
            $corner $edge $k $arrival $early $late]
    }
    set tile_mean [expr {[tcl::mathop::+ {*}$tiles] / 8}]
    puts $summary [format "%s %s arrival: tile registers mean %.1f ps, %+.1f ps from the top's mean; spread over both %.1f ps" \
        $corner $edge $tile_mean [expr {$tile_mean - $top_mean}] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
close $summary
