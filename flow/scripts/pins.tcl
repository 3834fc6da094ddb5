source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {[$die xMin] / double($dbu) + $pin_edge_margin}]
set east [expr {[$die xMax] / double($dbu) - $pin_edge_margin}]

# PIN GROUPS
# Bus bits ascend from west to east within a group, as in the top's stream order.
proc bit_order {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name -1]
}

set groups {}
set total 0
foreach patterns $pin_groups {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                lappend matched [bit_order $name]
            }
        }
        if {![llength $matched]} {
            error "pin pattern $pattern matches no port"
        }
        foreach entry [lsort -index 0 [lsort -index 1 -integer $matched]] {
            lassign $entry base bit
            lappend names [expr {$bit < 0 ? $base : "$base\[$bit\]"}]
        }
    }
    lappend groups $names
    incr total [llength $names]
}
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$total != $signals} {
    error "pin groups hold $total of $signals signal ports"
}

# NORTH EDGE
# Each group gets a share of the edge in proportion to its pins.
set x $west
foreach names $groups {
    set span [expr {($east - $west) * [llength $names] / double($total)}]
    set_io_pin_constraint -region [format "top:%.3f-%.3f" $x [expr {$x + $span}]] \
        -pin_names $names -group -order
    set x [expr {$x + $span}]
}

place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_pitch_tracks -min_distance_in_tracks

write_db $::env(FFN_OUT)
