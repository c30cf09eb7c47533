# A tile's port budgets: its constraints are read in an interpreter of their
# own that knows only the commands below, so that a line it cannot place is an
# error rather than a budget left out.
proc read_port_budgets {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set reader [interp create]
    $reader eval {
        set delays {}
        set period ""
        set uncertainty {}
        proc source {file} {
            if {[file tail $file] ne "sdc.tcl"} { error "cannot follow source $file" }
        }
        proc get_ports {patterns} { return $patterns }
        proc get_clocks {patterns} { return $patterns }
        proc all_inputs {} { return {} }
        proc all_outputs {} { return {} }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        foreach command {set_case_analysis set_driving_cell set_load} {
            proc $command {args} {}
        }
        set derate 1.0
        proc set_timing_derate {args} {
            if {"-late" in $args && "-cell_delay" in $args} {
                set ::derate [lsearch -inline -not -glob $args -*]
            }
        }
        proc create_clock {args} {
            set ::period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
        }
        proc set_clock_uncertainty {args} {
            foreach kind {setup hold} {
                if {"-$kind" in $args} { dict set ::uncertainty $kind [lindex $args end-1] }
            }
        }
        proc port_delay {direction arguments} {
            set sides {}
            set values {}
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set word [lindex $arguments $i]
                if {[string is double -strict $word]} {
                    lappend values $word
                    continue
                }
                switch -glob -- $word {
                    -clock - -reference_pin { incr i }
                    -max { lappend sides max }
                    -min { lappend sides min }
                    -* { error "set_${direction}_delay cannot take $word" }
                    default { lappend values $word }
                }
            }
            if {[llength $values] != 2} { error "set_${direction}_delay needs a delay and ports: $arguments" }
            if {![llength $sides]} { set sides {max min} }
            foreach side $sides {
                lappend ::delays [list $direction $side [lindex $values 0] [lindex $values 1]]
            }
        }
        proc set_input_delay {args} { port_delay input $args }
        proc set_output_delay {args} { port_delay output $args }
    }
    set failed [catch {$reader eval $text} message]
    if {!$failed} {
        set budgets [dict create period [$reader eval set period] late_derate [$reader eval set derate] \
            delays [$reader eval set delays]]
        set uncertainty [$reader eval set uncertainty]
    }
    interp delete $reader
    if {$failed} { error "$sdc: $message" }
    if {![string is double -strict [dict get $budgets period]]} { error "$sdc: no clock period" }
    foreach kind {setup hold} {
        if {![dict exists $uncertainty $kind]} { error "$sdc: no $kind uncertainty" }
        dict set budgets $kind [dict get $uncertainty $kind]
    }
    return $budgets
}

# the last delay that names a port binds, as in the timer; empty where none does
proc port_budget {budgets port direction side} {
    set found ""
    foreach delay [dict get $budgets delays] {
        lassign $delay delay_direction delay_side value patterns
        if {$delay_direction ne $direction || $delay_side ne $side} continue
        foreach pattern $patterns {
            if {[string match $pattern $port]} { set found $value }
        }
    }
    return $found
}
