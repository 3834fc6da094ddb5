source flow/scripts/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

# Returns the ports that match the patterns, in pattern order and with bus bits
# ascending.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                regexp {\[(\d+)\]$} $name -> bit
                lappend matched [list $name [expr {[info exists bit] ? $bit : -1}]]
                unset -nocomplain bit
            }
        }
        if {![llength $matched]} {
            error "pin pattern $pattern matches no port"
        }
        foreach entry [lsort -integer -index 1 $matched] {
            lappend names [lindex $entry 0]
        }
    }
    return $names
}

# Spreads the pins evenly over a span of an edge, each on a track of its layer.
proc place_along {names edge from to layer} {
    global placed
    set track [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $track]
    if {$edge eq "north"} {
        set offset [ord::dbu_to_microns [lindex [$grid getGridX] 0]]
        set pitch [ord::dbu_to_microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
    } else {
        set offset [ord::dbu_to_microns [lindex [$grid getGridY] 0]]
        set pitch [ord::dbu_to_microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
    }
    set step [expr {($to - $from) / double([llength $names])}]
    if {$step < 2 * $pitch} {
        error "[llength $names] pins do not fit between $from and $to um on $layer"
    }
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        if {$edge eq "north"} {
            place_pin -pin_name $name -layer $layer -location [list $along [expr {$::die_top - 0.096}]] \
                -pin_size {0.024 0.192} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list 0.096 $along] \
                -pin_size {0.192 0.024} -force_to_die_boundary
        }
        dict set placed $name 1
        incr index
    }
}
set placed {}

# Slice spans, west to east.
set spans {}
set strip_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ffn_slice"} {
        set box [$inst getBBox]
        dict set spans [$inst getName] [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [$box yMax]])}]
    }
}
set spans [lmap name [lsort -dictionary [dict keys $spans]] {dict get $spans $name}]

# NORTH EDGE
# The adjacent router's order: for each quarter from west to east, its 128 bits
# of tok_data, wgt_data and res_data, right above the slice that takes them.
# Bits ascend from west to east. The handshakes and wgt_addr sit between
# quarters 1 and 2, over the middle channel.
for {set quarter 0} {$quarter < 4} {incr quarter} {
    set names {}
    foreach bus $stream_buses {
        for {set bit [expr {128 * $quarter}]} {$bit < 128 * ($quarter + 1)} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
    }
    lassign [lindex $spans $quarter] from to
    place_along $names north $from $to $north_pin_layer
}
set channel_west [lindex $spans 1 1]
set channel_east [lindex $spans 2 0]
place_along [ports_matching $stream_controls] north $channel_west $channel_east $north_pin_layer

# WEST EDGE
# Clocks, resets, AHB-Lite, irq and test pins enter the strip from the west,
# fabric pins to the north and clk in the middle of the strip.
place_along [lreverse [ports_matching $west_pins]] west $strip_bottom $die_top $west_pin_layer

# Every signal port must have been placed by one of the groups above.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
        error "port [$bterm getName] is in no pin group"
    }
}
puts "pins: [dict size $placed] placed"

write_db $::env(FFN_OUT)
