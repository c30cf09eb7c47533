# one corner a session, so that each tile's mean clock arrival is that corner's
set corner $::env(BUDGET_CORNER)
set side [dict get {slow max fast min} $corner]
foreach lib $::env(BUDGET_LIBS) { read_liberty $lib }
read_verilog $::env(BUDGET_TILE_NETLIST)
read_verilog $::env(BUDGET_TOP_NETLIST)
link_design dec_top

set ::clock_tree_built 1
read_sdc $::env(BUDGET_TOP_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(BUDGET_TOP_SPEF)
set instances {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
foreach instance $instances {
    read_spef -path $instance $::env(BUDGET_TILE_SPEF)
}

set report [open $::env(BUDGET_OUT) w]
set failed 0
proc fail {text} {
    global report failed
    puts $report "FAIL $text"
    incr failed
}

# the tile's budgets
source flow/top/budgets.tcl
if {[catch {read_port_budgets $::env(BUDGET_TILE_SDC)} budgets]} {
    fail "$corner tile constraints: $budgets"
    set budgets {period 0 setup 0 hold 0 delays {}}
}
set period [dict get $budgets period]

# port groups
# clk is the clock, and scan_en is held by case analysis in this mode
set groups {
    win_bytes {win_bytes*}
    slot {slot_*}
    control {ctl_advance rst_n}
    record {rec_valid rec_data*}
    scan_in {scan_in*}
    scan_out {scan_out*}
}
set unbudgeted {clk scan_en}

# mean clock arrival at each tile's registers, midway between early and late
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set instance [lindex [split $name /] 0]
    if {$instance ni $instances} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6
        || ![llength [get_property $pin clocks]]} {
        # an unused spare flop has its clock on its group's tie net
        set net [get_nets -of_objects $pin]
        if {[regexp {/spare_\d+_flop_\d+/CLK$} $name] && [llength $net] == 1
            && [regexp {/spare_\d+_low$} [get_full_name $net]]} continue
        fail "$corner $instance clock: no arrival at $name"
        continue
    }
    dict lappend arrivals $instance [expr {($early + $late) / 2}]
}
set means {}
foreach instance $instances {
    if {![dict exists $arrivals $instance]} {
        fail "$corner $instance: no registers found"
        continue
    }
    set values [dict get $arrivals $instance]
    dict set means $instance [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "INFO %s %s mean clock arrival %.1f ps over %d registers" $corner $instance \
        [dict get $means $instance] [llength $values]]
}

# worst arrival or required time at a pin, over rise and fall, from its own paths
proc pin_time {pin kind} {
    global side
    set worst ""
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set time [expr {($kind eq "arrival" ? [$path arrival] : [$path required]) * 1e12}]
            if {abs($time) > 1e6} continue
            if {$worst eq ""} {
                set worst $time
            } elseif {($kind eq "arrival") == ($side eq "max")} {
                set worst [expr {max($worst, $time)}]
            } else {
                set worst [expr {min($worst, $time)}]
            }
        }
        $paths finish
    }
    return $worst
}

# the leaf pin behind a tile pin: its port buffer's input, or its output buffer's output
proc leaf_pin {instance port direction} {
    set net [get_nets -quiet $instance/$port]
    if {$net eq ""} { return "" }
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_hierarchical]} continue
        if {[get_property $pin direction] eq $direction} { lappend found $pin }
    }
    return $found
}

# what each pin takes of its budget
# Inputs: arrival less the mean. Outputs, setup: the mean, one period and the
# setup uncertainty less the required time. Outputs, hold: the mean and the
# hold uncertainty less the required time, which must stay at or above the
# -min budget, as an input's must.
sta::find_requireds
set rows {}
set counts {}
foreach instance $instances {
    if {![dict exists $means $instance]} continue
    set mean [dict get $means $instance]
    set ports [get_pins -quiet $instance/*]
    if {![llength $ports]} {
        fail "$corner $instance: no pins"
        continue
    }
    foreach port $ports {
        set name [lindex [split [get_full_name $port] /] end]
        set base [regsub {\[.*} $name {}]
        if {$base in $unbudgeted} continue
        set group ""
        dict for {candidate patterns} $groups {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set group $candidate }
            }
        }
        if {$group eq ""} {
            fail "$corner $instance/$name: in no port group"
            continue
        }
        set direction [get_property $port direction]
        set leaf [leaf_pin $instance $name $direction]
        if {[llength $leaf] != 1} {
            fail "$corner $instance/$name: [llength $leaf] leaf pins behind it, not one"
            continue
        }
        set budget [port_budget $budgets $name $direction $side]
        if {![string is double -strict $budget]} {
            fail "$corner $instance/$name: no -$side budget in $::env(BUDGET_TILE_SDC)"
            continue
        }
        if {$direction eq "input"} {
            set time [pin_time $leaf arrival]
        } else {
            set time [pin_time $leaf required]
        }
        if {$time eq ""} {
            fail "$corner $instance/$name: no timed path through [get_full_name $leaf]"
            continue
        }
        if {$direction eq "input"} {
            set taken [expr {$time - $mean}]
        } elseif {$side eq "max"} {
            set taken [expr {$mean + $period - [dict get $budgets setup] - $time}]
        } else {
            set taken [expr {$mean + [dict get $budgets hold] - $time}]
        }
        set left [expr {$side eq "max" ? $budget - $taken : $taken - $budget}]
        set key [list $instance $group]
        dict incr counts $key
        if {![dict exists $rows $key] || $left < [lindex [dict get $rows $key] 3]} {
            dict set rows $key [list $name $taken $budget $left]
        }
    }
}

# table by instance and group
set kind [dict get {max "setup, -max" min "hold, -min"} $side]
puts $report [format "%-9s %-9s %-16s %8s %8s %8s %5s" tile group "worst pin" taken budget left pins]
set worst {}
foreach instance $instances {
    dict for {group patterns} $groups {
        set key [list $instance $group]
        if {![dict exists $rows $key]} {
            fail "$corner $instance $group: no pin measured"
            continue
        }
        lassign [dict get $rows $key] name taken budget left
        puts $report [format "%-9s %-9s %-16s %8.1f %8.1f %8.1f %5d" $instance $group $name $taken $budget $left \
            [dict get $counts $key]]
        if {$left < 0} {
            fail [format "%s %s %s: %s takes %.1f ps of its %s budget of %.1f ps" $corner $instance $group $name \
                $taken $kind $budget]
        }
        if {![dict exists $worst $group] || $left < [lindex [dict get $worst $group] 4]} {
            dict set worst $group [list $instance $name $taken $budget $left]
        }
    }
}

# worst instance of each group
dict for {group row} $worst {
    puts $report [format "WORST %s %-9s %-9s %-16s %8.1f %8.1f %8.1f" $corner $group {*}$row]
}

# root gate enable, against the gate's own clock pin
foreach instance $instances {
    set gate ""
    foreach pin [leaf_pin $instance clk input] {
        if {[get_property [get_cells -of_objects $pin] is_clock_gate]} { set gate [get_cells -of_objects $pin] }
    }
    if {$gate eq ""} {
        fail "$corner $instance: no root clock gate on clk"
        continue
    }
    set gate_name [get_full_name $gate]
    set enable [get_pins $gate_name/ENA]
    set clock_pin [get_pins $gate_name/CLK]
    set slack [expr {[get_property $enable slack_$side] * 1.0}]
    puts $report [format "INFO %s %s root gate %s: enable %s slack %.1f ps, enable arrival %.1f ps, clock at the gate %.1f ps early, %.1f ps late" \
        $corner $instance $gate_name [dict get {max setup min hold} $side] $slack [pin_time $enable arrival] \
        [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]
}

puts $report [expr {$failed ? "BUDGETS FAIL $corner" : "BUDGETS PASS $corner"}]
close $report
exit [expr {$failed ? 1 : 0}]
