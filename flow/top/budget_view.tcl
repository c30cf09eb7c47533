source flow/top/budgets.tcl
set budgets [read_port_budgets $::env(TILE_SDC)]

# the tile alone, for its mean clock arrival at the slow corner
set_thread_count $::env(TOP_THREADS)
foreach lef $::env(TOP_LEFS) { read_lef $lef }
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(TILE_DIR)/final.odb
read_spef $::env(TILE_DIR)/dec_tile.spef
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set mean [mean_clock_arrival clk]

# budget arcs
# Each budgeted pin gets one more arc beside the view's own: a setup check at
# an input and a clock-to-output delay at an output, placed so that the top's
# layout meets the budget where it meets the arc. The timer takes the worse of
# the two arcs for setup and the view's own for hold, and derates the
# clock-to-output arc like any cell, so that arc is written short by the late
# derate. The top is held 10 ps inside each budget, which covers the clock path
# credit that its layout's timing takes and the budget check does not.
set guard 10.0
set period [dict get $budgets period]
set setup [dict get $budgets setup]
set arcs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set budget [port_budget $budgets $name $direction max]
    if {$budget eq ""} continue
    if {$direction eq "input"} {
        set time [expr {$period - $setup - $mean - ($budget - $guard)}]
        set arc [list "timing() \{" "  related_pin : \"clk\";" "  timing_type : setup_rising;"]
        foreach table {rise_constraint fall_constraint} {
            lappend arc "  $table\(scalar) \{" [format "    values(\"%.2f\");" $time] "  \}"
        }
    } else {
        set time [expr {($mean + $period - $setup - ($budget - $guard)) / [dict get $budgets late_derate]}]
        set arc [list "timing() \{" "  related_pin : \"clk\";" "  timing_type : rising_edge;"]
        foreach {table value} [list cell_rise $time rise_transition 20 cell_fall $time fall_transition 20] {
            lappend arc "  $table\(scalar) \{" [format "    values(\"%.2f\");" $value] "  \}"
        }
    }
    lappend arc "\}"
    dict set arcs $name $arc
}

# the view with the arcs after each pin's header
set file [open $::env(VIEW_IN)]
set lines [split [read $file] \n]
close $file
set out [open $::env(VIEW_OUT).new w]
set placed 0
foreach line $lines {
    puts $out $line
    if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name] && [dict exists $arcs $name]} {
        foreach text [dict get $arcs $name] { puts $out "$indent  $text" }
        incr placed
    }
}
close $out
if {$placed != [dict size $arcs]} {
    error "budget arcs placed at $placed of [dict size $arcs] pins of $::env(VIEW_IN)"
}
file rename -force $::env(VIEW_OUT).new $::env(VIEW_OUT)
puts [format "budget view: %d pins, mean clock arrival %.1f ps, held %.0f ps inside the budgets" $placed $mean $guard]
