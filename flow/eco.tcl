# metal-only change on a level's final database, from a change file
# Lines of the change file:
#   use SPARE                 a spare cell that the change takes
#   net NAME                  a new net
#   connect INSTANCE/PIN NET  moves the pin onto the net
#   break INSTANCE/PIN        takes the pin off its net
# No cell is added, removed, moved or resized. Nets that lose a pin are routed
# anew; nets that only gain pins keep their wire and get the new branches;
# every other net is held as it was.
source [file join [file dirname [info script]] hold_route.tcl]

set block [ord::get_db_block]
set change_file $::env(ECO_CHANGE)
set report $::env(ECO_OUT)
# the change keeps to the layers up to ECO_TOP_LAYER; the router gets the
# level's own range, because a net with wire above its range is routed anew,
# and the check after the route holds every layer above
set eco_top_layer $::env(ECO_TOP_LAYER)

proc eco_pin {block text line} {
    if {![regexp {^(.+)/([^/]+)$} $text -> name pin]} { error "line $line: $text is no INSTANCE/PIN" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "line $line: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "line $line: $name has no pin $pin" }
    return $iterm
}

proc eco_net {block name line} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "line $line: no net $name" }
    if {[$net isSpecial]} { error "line $line: $name is a supply net" }
    return $net
}

# the change
set lost {}
set gained {}
set created {}
set used {}
set channel [open $change_file]
set line 0
while {[gets $channel text] >= 0} {
    incr line
    set text [string trim [regsub {#.*$} $text {}]]
    if {$text eq ""} continue
    set words [regexp -all -inline {\S+} $text]
    switch -- [lindex $words 0] {
        use {
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL" || ![string match spare_* [lindex $words 1]]} {
                error "line $line: [lindex $words 1] is no spare cell"
            }
            lappend used [lindex $words 1]
            set keep_[lindex $words 1] [$inst isDoNotTouch]
            $inst setDoNotTouch 0
        }
        net {
            if {[$block findNet [lindex $words 1]] ne "NULL"} { error "line $line: net [lindex $words 1] exists" }
            odb::dbNet_create $block [lindex $words 1]
            lappend created [lindex $words 1]
        }
        connect {
            set iterm [eco_pin $block [lindex $words 1] $line]
            set net [eco_net $block [lindex $words 2] $line]
            set spare [[$iterm getInst] getName]
            if {[string match spare_* $spare] && [lsearch -exact $used $spare] < 0 && ![string match *_tie $spare]} {
                error "line $line: spare $spare is not declared by a use line"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                lappend lost [$old getName]
                $iterm disconnect
            }
            $iterm connect $net
            lappend gained [$net getName]
        }
        break {
            set iterm [eco_pin $block [lindex $words 1] $line]
            set old [$iterm getNet]
            if {$old eq "NULL"} { error "line $line: [lindex $words 1] is on no net" }
            lappend lost [$old getName]
            $iterm disconnect
        }
        default {
            error "line $line: unknown word [lindex $words 0]"
        }
    }
}
close $channel
# used gates stay kept from sizing and removal
foreach name $used { [$block findInst $name] setDoNotTouch [set keep_$name] }
set lost [lsort -unique $lost]
set gained [lsort -unique [concat $gained $created]]
set touched [lsort -unique [concat $lost $gained]]
puts "eco: [llength $used] spares used, [llength $created] nets new, [llength $lost] nets lose pins, [llength $touched] nets touched"

# layers of each touched net before the change
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc eco_layers_of {net} {
    global shape shapes
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $layers }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set name [string map {M V} [[$via getBottomLayer] getName]]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        if {[lsearch -exact $layers $name] < 0} { lappend layers $name }
    }
    return [lsort $layers]
}
set before {}
foreach name $touched { dict set before $name [eco_layers_of [$block findNet $name]] }

# shapes of each touched net above the change's layers
set top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
proc eco_upper_shapes {net} {
    global shape shapes top_level
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $found }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {[[$via getTopLayer] getRoutingLevel] <= $top_level} continue
            set name [$via getName]
        } else {
            if {[[$shape getTechLayer] getRoutingLevel] <= $top_level} continue
            set name [[$shape getTechLayer] getName]
        }
        set box [$shape getBox]
        lappend found [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $found]
}
set upper_before {}
foreach name $touched { dict set upper_before $name [eco_upper_shapes [$block findNet $name]] }

# nets that lost a pin are routed anew, the rest keep their wire
foreach name $lost {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# an empty change, as at the top for a tile change, routes nothing
if {[llength $touched]} {
    set held [hold_nets $block $touched]
    puts "eco: [llength $touched] nets to route, [llength $held] held"
    global_route -congestion_report_file $report.congestion.rpt
    detailed_route -output_drc $report.drc.rpt -droute_end_iter 64
    release_nets $held
    if {[file size $report.drc.rpt]} { error "the change leaves router violations, see $report.drc.rpt" }
}
set moved {}
foreach name $touched {
    if {[eco_upper_shapes [$block findNet $name]] ne [dict get $upper_before $name]} { lappend moved $name }
}

# record: spares, nets and their layers before and after
set channel [open $report.rpt w]
puts $channel "change: $change_file"
puts $channel "spares used: [llength $used]"
foreach name $used { puts $channel "  $name [[[$block findInst $name] getMaster] getName]" }
puts $channel "nets routed: [llength $touched] (layers before -> after)"
foreach name $touched {
    set kind [expr {[lsearch -exact $created $name] >= 0 ? "new" : ([lsearch -exact $lost $name] >= 0 ? "anew" : "branch")}]
    puts $channel [format "  %-40s %-7s %s -> %s" $name $kind [dict get $before $name] \
        [eco_layers_of [$block findNet $name]]]
}
puts $channel "nets whose wire above $eco_top_layer changed: [llength $moved]"
foreach name $moved { puts $channel "  $name" }
close $channel
check_placement
if {[llength $moved]} { error "[llength $moved] nets changed wire above $eco_top_layer, see $report.rpt" }
