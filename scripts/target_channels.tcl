source $::env(FFN_CONFIG)
read_db $::env(FFN_IN)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# BLOCKS
set slices {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend blocks $inst
    if {[$master getName] eq "ffn_slice"} {
        lappend slices $inst
    }
}
if {[llength $slices] != 4} {
    puts "channels: expected four ffn_slice instances, found [llength $slices]"
    exit 2
}

# Gap from box a to box b in a direction, or nothing when b does not face that side of a.
proc gap {a b direction} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set beside [expr {$by0 < $ay1 && $ay0 < $by1}]
    set above [expr {$bx0 < $ax1 && $ax0 < $bx1}]
    switch $direction {
        west { if {$beside && $bx1 <= $ax0 + 1e-6} { return [expr {$ax0 - $bx1}] } }
        east { if {$beside && $bx0 >= $ax1 - 1e-6} { return [expr {$bx0 - $ax1}] } }
        south { if {$above && $by1 <= $ay0 + 1e-6} { return [expr {$ay0 - $by1}] } }
        north { if {$above && $by0 >= $ay1 - 1e-6} { return [expr {$by0 - $ay1}] } }
    }
    return {}
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}]
}

# CHANNELS
# Each side of a slice is measured to the nearest block that faces it: another slice or a macro
# of the top. A west, east or south side with no block before the die edge is measured to the
# edge. The north side faces the top's own strip of rows and pins, which is placement area
# and not a channel, so it counts only where a macro stands over the slice.
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $dbu}}]
set channels {}
set overlaps {}
foreach slice $slices {
    set own [box_of $slice]
    foreach direction {west east south north} {
        set nearest {}
        set nearest_name {}
        foreach other $blocks {
            if {$other eq $slice} continue
            set other_box [box_of $other]
            lassign $own ax0 ay0 ax1 ay1
            lassign $other_box bx0 by0 bx1 by1
            if {$bx0 < $ax1 && $ax0 < $bx1 && $by0 < $ay1 && $ay0 < $by1} {
                lappend overlaps "[$slice getName]/[$other getName]"
                continue
            }
            set distance [gap $own $other_box $direction]
            if {$distance ne "" && ($nearest eq "" || $distance < $nearest)} {
                set nearest $distance
                set nearest_name [$other getName]
            }
        }
        if {$nearest eq "" && $direction ne "north"} {
            lassign $own ax0 ay0 ax1 ay1
            lassign $die_box dx0 dy0 dx1 dy1
            set nearest [dict get [dict create west [expr {$ax0 - $dx0}] east [expr {$dx1 - $ax1}] \
                south [expr {$ay0 - $dy0}]] $direction]
            set nearest_name "die edge"
        }
        if {$nearest ne ""} {
            lappend channels [list [$slice getName] $direction $nearest_name $nearest]
        }
    }
}
if {[llength $overlaps]} {
    puts "channels: blocks overlap: [lsort -unique $overlaps]"
    exit 2
}

# REPORT
set worst 0.0
set misses 0
puts [format "%-10s %-6s %-24s %10s" slice side facing "gap (um)"]
foreach channel $channels {
    lassign $channel slice direction facing distance
    set ok [expr {$distance <= $channel_limit + 1e-6}]
    if {!$ok} {
        incr misses
    }
    set worst [expr {max($worst, $distance)}]
    puts [format "%-10s %-6s %-24s %10.3f%s" $slice $direction $facing $distance [expr {$ok ? "" : "  over"}]]
}
puts [format "%s widest channel %.3f um over %d sides (limit %.1f um)" \
    [expr {$misses ? "FAIL" : "PASS"}] $worst [llength $channels] $channel_limit]
exit [expr {$misses ? 1 : 0}]
