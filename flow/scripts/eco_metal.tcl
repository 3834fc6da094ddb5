source flow/scripts/top_load_corners.tcl
source $::env(FFN_ECO_PATCH)
source flow/scripts/eco_spare_procs.tcl

set start [cell_state]

# START TIMING
# The drivers' slews and worst setup on placement parasitics before the change, for the setup
# and slew checks below.
estimate_parasitics -placement
set slews_before {}
set setup_before {}
foreach entry [concat $eco_spare_pins $eco_reconnect] {
    set net [$block findNet [escaped [lindex $entry 2]]]
    if {$net eq "NULL"} {
        set net [$block findNet [lindex $entry 2]]
    }
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            dict set slews_before [$net getName] [get_property [sta_pin $iterm] slew_max]
            dict set setup_before [$net getName] [setup_through [sta_pin $iterm]]
        }
    }
}

global_route -start_incremental

# NETS
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
}

# SPARE PINS
# Each spare that the change uses stays where it is and loses its dont_touch, so that a later
# revision sees it as used.
set spares_used {}
set new_loads {}
foreach entry $eco_spare_pins {
    lassign $entry inst_name pin net_name
    if {![string match spare_* $inst_name]} {
        error "eco: $inst_name is no spare"
    }
    set inst [placed_inst $inst_name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set net [placed_net $net_name]
    move_pin $iterm $net
    if {[$iterm isInputSignal] && ![string match eco_* $net_name]} {
        dict lappend new_loads [$net getName] $iterm
    }
    dict set spares_used $inst_name 1
}

# MOVED PINS
foreach entry $eco_reconnect {
    lassign $entry inst_name pin net_name
    set iterm [[placed_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    move_pin $iterm [placed_net $net_name]
}
puts "eco: [dict size $spares_used] spares used, [llength $eco_reconnect] pins moved"

# SETUP AND SLEW OF THE NETS THAT B TAPS
# A start net that lost more than setup_loss ps of setup at its driver to the spares' load, and
# is left under setup_keep ps, or whose driver's slew at SS rose over slew_limit by more than
# slew_rise ps, feeds those loads through a free spare buffer beside its driver, so that the
# driver sees one pin. The slew limit is 75% of the specification's 320 ps, on the placement
# estimate. The nets are taken worst first, by the setup that they keep with the spares' pins,
# so that the net that needs a buffer most has the first choice, and each tries every free BUFx2
# within reach and keeps the one that leaves its driver the most setup. Where no free buffer
# helps, the net keeps the spare pins itself. A net over the slew rule then stops the stage; a
# net under eco_setup_stop ps of setup is reported and the stage goes on, since sign-off's
# timing of the routed change is the verdict on it.
set setup_loss 5
set setup_keep 60
set eco_setup_margin 20
set eco_setup_stop 0
set slew_limit 240
set slew_rise 20
estimate_parasitics -placement
set taps 0
set setup_misses {}
set wanted {}
dict for {name loads} $new_loads {
    if {![dict exists $setup_before $name]} continue
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set before [dict get $setup_before $name]
    set after [setup_through [sta_pin $driver]]
    set slew [get_property [sta_pin $driver] slew_max]
    set slew_start [dict get $slews_before $name]
    set slow [expr {$slew > $slew_limit && $slew > $slew_start + $slew_rise}]
    if {($after >= $before - $setup_loss || $after >= $setup_keep) && !$slow} continue
    lappend wanted [list $after $name $driver $loads $before $slew $slew_start]
}
foreach entry [lsort -real -index 0 $wanted] {
    lassign $entry - name driver loads before - slew_start
    set net [$block findNet $name]
    # Timed again, since the buffers taken by the nets before it move their loads.
    set after [setup_through [sta_pin $driver]]
    set slew [get_property [sta_pin $driver] slew_max]
    set slow [expr {$slew > $slew_limit && $slew > $slew_start + $slew_rise}]
    if {($after >= $before - $setup_loss || $after >= $setup_keep) && !$slow} continue
    set best {}
    foreach spare [spares_near [centre [$driver getInst]] {BUFx2} $eco_reach] {
        set tie_net [[$spare findITerm A] getNet]
        insert_series $spare $net $loads
        estimate_parasitics -placement
        set tapped_setup [setup_through [sta_pin $driver]]
        set tapped_slew [get_property [sta_pin $driver] slew_max]
        remove_series $spare $net $loads $tie_net
        puts [format "eco: %s would tap %s, setup at its driver %+.1f ps, slew %.1f ps" [$spare getName] $name \
            $tapped_setup $tapped_slew]
        if {$tapped_setup >= min($after, $before - $setup_loss) && $tapped_slew <= max($slew_limit, $slew_start + $slew_rise)
                && ($best eq "" || $tapped_setup > [lindex $best 1])} {
            set best [list $spare $tapped_setup $tapped_slew]
        }
    }
    if {$best ne ""} {
        lassign $best spare tapped_setup tapped_slew
        insert_series $spare $net $loads
        estimate_parasitics -placement
        puts [format "eco: %s taps %s for %d spare pins, setup at its driver %+.1f ps before, %+.1f ps with the pins, %+.1f ps tapped, slew %.1f, %.1f and %.1f ps" \
            [$spare getName] $name [llength $loads] $before $after $tapped_setup $slew_start $slew $tapped_slew]
        incr taps
        if {$tapped_setup < $eco_setup_stop} {
            lappend setup_misses [format "%s %+.1f ps tapped" $name $tapped_setup]
        }
        continue
    }
    if {$slow} {
        error [format "eco: %s reaches %.1f ps of slew with the spares' pins (start %.1f ps), and no free BUFx2 beside its driver helps" \
            $name $slew $slew_start]
    }
    puts [format "eco: %s loses %.1f ps of setup to the spares (%+.1f ps left) and no free BUFx2 beside its driver helps; untapped" \
        $name [expr {$before - $after}] $after]
    if {$after < $eco_setup_stop} {
        lappend setup_misses [format "%s %+.1f ps untapped" $name $after]
    }
}

# HOLD
# Paths through the changed nets on placement parasitics at both corners. The stage after
# routing repeats this on the extraction.
set eco_hold_margin 12
set hold_cells [repair_hold_spares {} $eco_hold_margin $eco_setup_margin {HB1xp67 BUFx2} 1]

# SETUP
estimate_parasitics -placement
lassign [worst_through [dict keys $touched] max] worst_setup worst_endpoint
puts [format "eco: worst setup through the changed nets %+.1f ps at %s" $worst_setup $worst_endpoint]
if {$worst_setup < $eco_setup_stop} {
    puts [format "eco: setup through the changed nets is %+.1f ps at %s on placement parasitics, under %d ps; the stage goes on, and sign-off's timing of the routed change is the verdict (nets: %s)" \
        $worst_setup $worst_endpoint $eco_setup_stop [join $setup_misses ", "]]
}

# SLEW
# Every changed net is held to the same limit.
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        set slew [get_property [sta_pin $iterm] slew_max]
        set before [expr {[dict exists $slews_before $name] ? [dict get $slews_before $name] : 0}]
        if {$slew > $slew_limit && $slew > $before + $slew_rise} {
            error [format "eco: %s reaches %.1f ps on %s, over %d ps (start %.1f ps)" [[$iterm getInst] getName] \
                $slew $name $slew_limit $before]
        }
    }
}

check_cells $start
route_touched eco_$tag

# SUMMARY
set handle [open $reports/eco_${tag}_touched.txt w]
puts $handle [join [dict keys $touched] "\n"]
close $handle
set handle [open $reports/eco_${tag}_summary.txt w]
foreach line [list \
        "eco $tag: 0 cells added, 0 moved, 0 removed, 0 resized" \
        "eco $tag: [dict size $spares_used] spares used, $taps as setup taps and $hold_cells in series for hold" \
        [format "eco %s: worst setup through the changed nets %+.1f ps on placement parasitics" $tag $worst_setup] \
        "eco $tag: [dict size $touched] nets rerouted" \
        "eco $tag: [llength $setup_misses] tapped nets under $eco_setup_stop ps of setup on placement parasitics[expr {[llength $setup_misses] ? ": [join $setup_misses {, }]" : ""}]"] {
    puts $line
    puts $handle $line
}
foreach entry $eco_spares_used {
    puts $handle "spare [lindex $entry 0] serves [lindex $entry 1]"
}
close $handle

write_db $::env(FFN_OUT)
