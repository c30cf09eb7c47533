foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# the area of the change's cells, over the layers that it may alter; the DEF
# holds the change's nets alone
set block [ord::get_db_block]
set area {}
foreach name [regexp -all -inline {\S+} $::env(IMAGE_CELLS)] {
    set box [[$block findInst $name] getBBox]
    lappend area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set micron [$block getDbUnitsPerMicron]
set margin [expr {4.0 * $micron}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $area {lindex $box 0}]] - $margin) / $micron}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $area {lindex $box 1}]] - $margin) / $micron}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $area {lindex $box 2}]] + $margin) / $micron}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $area {lindex $box 3}]] + $margin) / $micron}]

set hidden {}
foreach layer {M1 V1 M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -area [list $x0 $y0 $x1 $y1] -width 1600 {*}$hidden $::env(IMAGE_PNG)
