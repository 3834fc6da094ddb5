set block [ord::get_db_block]
set tag $::env(FFN_ECO_TAG)
set dbu [$block getDbUnitsPerMicron]

# LOOK-UP
# The patch names objects as the written netlist does. The database keeps bus brackets escaped.
proc escaped {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc placed_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [escaped $name]]
    }
    if {$object eq "NULL"} {
        error "eco: no [string tolower $kind] $name in the start database"
    }
    return $object
}

proc placed_inst {name} {
    return [placed_object Inst $name]
}

proc placed_net {name} {
    return [placed_object Net $name]
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TOUCHED NETS
# Every net that a pin joins or leaves is routed again.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# A spare's pin leaves its tie net, which is dont_touch, for a net of the change, or goes back.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    touch $net
}

# Worst setup slack of the paths through a pin. The pin's own slack_max property read -778.9 ps
# on a register output whose worst path had +605.3 ps, so paths are asked instead.
proc setup_through {pin} {
    set path [lindex [find_timing_paths -path_delay max -through $pin -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return 1e6
    }
    return [get_property $path slack]
}

# FREE SPARES
# A spare is free while every input but the clock and scan pins is on a spare tie net.
proc free_spares {function} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match *_tie $name]} continue
        if {[lindex [split [[$inst getMaster] getName] _] 0] ne $function} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
                set free 0
            }
        }
        if {$free} {
            lappend found $inst
        }
    }
    return $found
}

# Free spares of the functions within reach of a point, nearest first.
set eco_reach [expr {60.0 * $dbu}]
proc spares_near {point functions reach} {
    lassign $point x y
    set found {}
    foreach function $functions {
        foreach spare [free_spares $function] {
            lassign [centre $spare] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$distance <= $reach} {
                lappend found [list $distance $spare]
            }
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc where {iterm} {
    lassign [centre [$iterm getInst]] x y
    return [format "%s/%s at (%.1f, %.1f) um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# SERIES SPARES
# A free spare buffer or hold cell goes in series ahead of some load pins of a net, by wiring
# alone: its input joins the net and the pins move to its output.
set series_count 0
proc insert_series {spare net loads} {
    incr ::series_count
    set output [odb::dbNet_create $::block eco_${::tag}_series$::series_count]
    $spare setDoNotTouch 0
    move_pin [$spare findITerm A] $net
    move_pin [$spare findITerm Y] $output
    foreach iterm $loads {
        move_pin $iterm $output
    }
    dict set ::spares_used [$spare getName] 1
    return $output
}

# Takes a series spare back out, onto its cluster's tie net again.
proc remove_series {spare net loads tie_net} {
    set output [[$spare findITerm Y] getNet]
    foreach iterm $loads {
        move_pin $iterm $net
    }
    move_pin [$spare findITerm A] $tie_net
    [$spare findITerm Y] disconnect
    odb::dbNet_destroy $output
    dict unset ::spares_used [$spare getName]
    $spare setDoNotTouch 1
}

# HOLD
# A load pin under the hold margin gets the nearest free hold cell, or buffer, in series that
# leaves its setup above the setup margin. The slacks are read before anything else is asked,
# because a later timing query frees the paths that find_timing_paths returned.
proc hold_endpoints {through margin} {
    set paths [find_timing_paths -path_delay min -through $through -group_path_count 500 \
        -endpoint_path_count 1 -slack_max [expr {$margin * 1.0}]]
    set found {}
    foreach path $paths {
        lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $found
}

proc repair_hold_spares {names margin setup_margin functions estimate} {
    set fixed 0
    for {set round 0} {$round < 6} {incr round} {
        if {$estimate} {
            estimate_parasitics -placement
        }
        set through {}
        foreach name [lsort -unique [concat $names [dict keys $::touched]]] {
            set net [$::block findNet $name]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_*_low $name]} {
                lappend through [get_nets -quiet [escaped $name]]
            }
        }
        set endpoints [hold_endpoints $through $margin]
        puts "eco: hold round $round, [llength $through] changed nets, [llength $endpoints] endpoints under $margin ps"
        if {![llength $endpoints]} break
        foreach endpoint $endpoints {
            lassign $endpoint pin_name slack
            set pin [get_pins $pin_name]
            set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
            set net [$iterm getNet]
            set setup [setup_through $pin]
            puts [format "eco: hold %+.1f ps, setup %+.1f ps at %s" $slack $setup [where $iterm]]
            set placed 0
            foreach spare [spares_near [centre [$iterm getInst]] $functions $::eco_reach] {
                set tie_net [[$spare findITerm A] getNet]
                insert_series $spare $net [list $iterm]
                if {$estimate} {
                    estimate_parasitics -placement
                }
                set after [setup_through $pin]
                if {$after >= $setup_margin} {
                    puts [format "eco: %s (%s) ahead of %s, setup %+.1f ps after" [$spare getName] \
                        [[$spare getMaster] getName] [where $iterm] $after]
                    set placed 1
                    incr fixed
                    break
                }
                puts [format "eco: %s would leave setup at %+.1f ps, taken out" [$spare getName] $after]
                remove_series $spare $net [list $iterm] $tie_net
            }
            if {!$placed} {
                error [format "eco: %s misses hold by %.1f ps, and no free %s within %.0f um keeps setup above %d ps" \
                    [where $iterm] [expr {$margin - $slack}] [join $functions " or "] \
                    [expr {$::eco_reach / $::dbu}] $setup_margin]
            }
        }
    }
    return $fixed
}

# Worst path through a set of nets, as {slack endpoint}.
proc worst_through {names side} {
    set through {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_*_low $name]} {
            lappend through [get_nets -quiet [escaped $name]]
        }
    }
    set path [lindex [find_timing_paths -path_delay $side -through $through -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "eco: no $side path through the changed nets"
    }
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# UNCHANGED CELLS
proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc check_cells {start} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name] ||
                [dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend changed $name
        }
    }
    if {[llength $changed] || [llength [$::block getInsts]] != [dict size $start]} {
        error "eco: cells changed or added: [lrange $changed 0 9]"
    }
}

# ROUTING
# Only the touched nets lose their wires and get new guides.
proc route_touched {report_name} {
    dict for {name value} $::touched {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $::touched] nets touched"
    global_route -end_incremental -congestion_report_file $::reports/congestion_$report_name.rpt
    detailed_route -output_drc $::reports/${report_name}_drc.rpt -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} {
        error "eco: unrouted nets remain"
    }
}
