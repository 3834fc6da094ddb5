source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# FIND MACROS
# A group's members are sorted by instance name, so bank i of a generate loop lands i-th.
set found {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set found [$inst getName] $inst
}

# PLACE GROUPS
set top {west 0.0 east 0.0}
foreach {group spec} $macro_groups {
    set members {}
    foreach name [lsort -dictionary [dict keys $found]] {
        set inst [dict get $found $name]
        if {[[$inst getMaster] getName] ne [dict get $spec master]} continue
        if {![string match [dict get $spec path] $name]} continue
        lappend members $inst
    }
    if {[llength $members] != [dict get $spec count]} {
        error "macro group $group: found [llength $members], expected [dict get $spec count]"
    }

    lassign [split [dict get $spec anchor] _] side level
    set master [[lindex $members 0] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set count [llength $members]
    if {[dict get $spec stack] eq "row"} {
        set span [expr {$count * $width + ($count - 1) * $macro_gap}]
        set step_x [expr {$width + $macro_gap}]
        set step_y 0.0
    } else {
        set span $width
        set step_x 0.0
        set step_y [expr {$height + $macro_gap}]
    }
    set x [expr {$side eq "west" ? $core_left : $core_right - $span}]
    set y [expr {$level eq "south" ? $core_bottom : [dict get $top $side] + $macro_gap}]

    foreach inst $members {
        set location [list [snap $x $site_width] [snap $y $row_height]]
        place_macro -macro_name [$inst getName] -location $location -orientation [dict get $spec orient]
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        odb::dbBox_create $inst $halo $halo $halo $halo
        puts [format "macro %-14s %-60s %s at (%.3f, %.3f)" $group [$inst getName] \
            [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        dict set top $side [expr {max([dict get $top $side], [$box yMax] / double($dbu))}]
        dict unset found [$inst getName]
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}

if {[dict size $found]} {
    error "macros in no group: [dict keys $found]"
}

write_db $::env(FFN_OUT)
