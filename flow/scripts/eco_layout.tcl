source flow/scripts/top_load_corners.tcl
source $::env(FFN_ECO_PATCH)
source flow/scripts/eco_spare_procs.tcl
set db [ord::get_db]
set flavour [lindex [split $::env(FFN_TAP_CELL) _] end]

proc is_fill {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match DECAP* $master] || [string match FILLER* $master]}]
}

# START STATE
set start {}
set start_status {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set start [$inst getName] [$inst getLocation]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# FILL
# Fill comes out everywhere, so that the new cells find sites near their logic, and is placed
# again at the end. Its names follow row and site, so untouched rows get the same cells back.
set fill_before {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        dict set fill_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}
foreach name [dict keys $fill_before] {
    odb::dbInst_destroy [$block findInst $name]
}

global_route -start_incremental

# NETS
set nets {}
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    dict set nets $name [odb::dbNet_create $block $name]
}

# Constants come from tie cells of the ECO's own, placed beside their first load.
set ties {}
proc patch_net {name} {
    if {[dict exists $::nets $name]} {
        return [dict get $::nets $name]
    }
    if {$name in {const0 const1}} {
        set cell [expr {$name eq "const0" ? "TIELOx1" : "TIEHIx1"}]
        set pin [expr {$name eq "const0" ? "L" : "H"}]
        set tie [odb::dbInst_create $::block [$::db findMaster ${cell}_ASAP7_75t_$::flavour] eco_${::tag}_$name]
        set net [odb::dbNet_create $::block eco_${::tag}_$name]
        [$tie findITerm $pin] connect $net
        dict set ::nets $name $net
        lappend ::ties $tie
        return $net
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [escaped $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the start database"
    }
    return $net
}

# MOVED PINS
# Changed registers take their new cone at D. Loads of a changed port move to its new net, and
# where the new cone takes over the old buffer tree, the old driver keeps the other loads.
set left_nets {}
foreach entry $eco_reconnect {
    lassign $entry inst_name pin net_name
    set iterm [[placed_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    lappend left_nets [$iterm getNet] [patch_net $net_name]
    move_pin $iterm [patch_net $net_name]
}

# NEW CELLS
set added {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [patch_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added $name
}

set flops {}
foreach entry $eco_flops {
    lassign $entry name master_name clock pins
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach {pin net_name} $pins {
        set net [patch_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added $name
    lappend flops [list $name $clock]
}
foreach tie $ties {
    lappend added [$tie getName]
}

# SWEEP
# A cell whose outputs drive nothing is removed, and so in turn is its fan-in. The walk starts
# only at nets that lost a load, so cells that were unloaded in the start database stay.
proc unloaded {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set work $left_nets
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || ![unloaded $inst]} continue
        foreach input [$inst getITerms] {
            if {[$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
                touch [$input getNet]
                lappend work [$input getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        break
    }
}
foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && [$net getSigType] ni {POWER GROUND}} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# PLACEMENT TARGETS
# Each new cell goes to the mean of the cells that it connects to. On a wide existing net only
# the driver counts, because the loads of a reset or a select tree lie all over the strip.
# Macros do not count, since the centre of a slice lies far from its pins.
foreach name $added {
    set target_of($name) {}
}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach name $added {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wide [expr {![string match eco_* [$net getName]] && [llength [$net getITerms]] > 20}]
            foreach other [$net getITerms] {
                set peer [$other getInst]
                set peer_name [$peer getName]
                if {$peer_name eq $name || ($wide && ![$other isOutputSignal]) || [[$peer getMaster] isBlock]} continue
                if {[info exists target_of($peer_name)]} {
                    if {![llength $target_of($peer_name)]} continue
                    lassign $target_of($peer_name) x y
                } else {
                    lassign [centre $peer] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set target_of($name) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach name $added {
    if {![llength $target_of($name)]} {
        error "eco: $name connects to no placed cell"
    }
    puts [format "eco: %s aimed at (%.1f, %.1f) um" $name {*}[lmap value $target_of($name) {expr {$value / double($dbu)}}]]
}

# SPARES
# A new gate whose master, threshold aside, matches a free spare within reach takes the spare
# instead. The spare keeps its place and loses its tie.
set spare_reach [expr {30.0 * $dbu}]
# A spare that an earlier revision used is no longer dont_touch, and stays as it is.
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]] && [$inst isDoNotTouch]} {
        lappend spares $inst
    }
}
set spares_used {}
set kept {}
foreach name $added {
    set inst [$block findInst $name]
    set function [lindex [split [[$inst getMaster] getName] _] 0]
    lassign $target_of($name) x y
    set best ""
    set best_distance $spare_reach
    foreach spare $spares {
        if {[dict exists $spares_used [$spare getName]]} continue
        if {[lindex [split [[$spare getMaster] getName] _] 0] ne $function} continue
        lassign [centre $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        lappend kept $name
        continue
    }
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set tie_net [$iterm getNet]
            $tie_net setDoNotTouch 0
            $iterm disconnect
            $tie_net setDoNotTouch 1
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        [$best findITerm [[$iterm getMTerm] getName]] connect $net
    }
    foreach iterm [$best getITerms] {
        touch [$iterm getNet]
    }
    dict set spares_used [$best getName] $name
    odb::dbInst_destroy $inst
}
set added $kept

# CLOCK LEAVES
# A new flop joins the nearest leaf of its clock that no clock gate drives, and so needs no
# buffer of its own.
proc clock_root {net} {
    set inversions 0
    while {1} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return {}
        }
        if {[string match INV* $master]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {![llength $sinks]} continue
    set root [clock_root $net]
    if {![llength $root] || [lindex $root 1] % 2} continue
    lappend leaves [list $net [lindex $root 0] $sinks]
}

# SCAN
# The new flop goes into the chain after the nearest flop of its leaf whose successor in the
# chain is on the same leaf, so that both of its hops stay within the leaf, where the chains
# are ordered by leaf and the ECO repairs no hold. Its scan input takes what fed the next flop,
# and with it any hold cells of that hop. Where no such pair is found, the nearest flop of the
# leaf serves.
proc chain_successor {flop} {
    set work [list [[$flop findITerm QN] getNet]]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[string match BUF* $master] || [string match HB* $master]} {
                lappend work [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

foreach entry $flops {
    lassign $entry name clock
    set flop [$block findInst $name]
    lassign $target_of($name) x y
    set best ""
    set best_distance ""
    foreach same_leaf {1 0} {
        foreach leaf $leaves {
            lassign $leaf net root sinks
            if {$root ne $clock} continue
            foreach sink $sinks {
                lassign [centre $sink] sink_x sink_y
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set next [chain_successor $sink]
                    if {$next eq ""} continue
                    if {$same_leaf && [[[$next getInst] findITerm CLK] getNet] ne $net} continue
                    set best [list $net $sink $next]
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "eco: no leaf of $clock with a chained flop for $name"
    }
    lassign $best leaf_net previous next
    [$flop findITerm CLK] connect $leaf_net
    touch $leaf_net
    [$flop findITerm SE] connect [[[$next getInst] findITerm SE] getNet]
    touch [[[$next getInst] findITerm SE] getNet]
    [$flop findITerm SI] connect [$next getNet]
    touch [$next getNet]
    move_pin $next [[$flop findITerm QN] getNet]
    puts "eco: $name on [$leaf_net getName], chained after [$previous getName], before [[$next getInst] getName]"
}

# LEGALIZATION
# Every start cell is locked, so that only the new cells move.
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
foreach name $added {
    set inst [$block findInst $name]
    lassign $target_of($name) x y
    set box [$inst getBBox]
    $inst setOrient R0
    $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}

# SLEW
# The patch copies each new cone as synthesis wrote it, without the buffers that the base's
# repair gave its wide nets: on the fourth routed top, ECO A's new tail_shift driver (a NOR2x1
# under 37 loads in the queue) reached 501 ps at SS, against the specification's 320 ps limit.
# Each touched net whose driver's slew on the placement estimate exceeds eco_slew_target ps
# gets buffers, each driving at most eco_buffer_loads of its loads (taken in order of x) from
# the centre of those loads. Only the buffers move in the legalization that follows.
set eco_slew_target 240
set eco_buffer_loads 24
set eco_buffer_cell BUFx4_ASAP7_75t_R
estimate_parasitics -placement
set slew_buffers 0
set slew_nets {}
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver_iterms {}
    set load_iterms {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver_iterms $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend load_iterms $iterm
        }
    }
    if {[llength $driver_iterms] != 1 || [[[[lindex $driver_iterms 0] getInst] getMaster] isBlock]} continue
    set drivers [sta_pin [lindex $driver_iterms 0]]
    set sta_net [get_nets -of_objects $drivers]
    set slew [get_property $drivers slew_max]
    if {$slew <= $eco_slew_target} continue
    set loads {}
    foreach iterm $load_iterms {
        lappend loads [list {*}[centre [$iterm getInst]] [sta_pin $iterm]]
    }
    set loads [lsort -integer -index 0 $loads]
    puts [format "eco: %s driven by %s at %.1f ps (target %d), %d loads" $name \
        [get_full_name $drivers] $slew $eco_slew_target [llength $loads]]
    lappend slew_nets $name
    for {set first 0} {$first < [llength $loads]} {incr first $eco_buffer_loads} {
        set group [lrange $loads $first [expr {$first + $eco_buffer_loads - 1}]]
        set xs [lmap load $group {lindex $load 0}]
        set ys [lmap load $group {lindex $load 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        set pins [lmap load $group {lindex $load 2}]
        incr slew_buffers
        insert_buffer -buffer_cell $eco_buffer_cell -net $sta_net -load_pins $pins -location [list $x $y] \
            -buffer_name eco_${tag}_slew_$slew_buffers -net_name eco_${tag}_slew_net_$slew_buffers
        # insert_buffer may prefix the names with a module, so the buffer is found as the new
        # driver of the group's first load.
        set buffer NULL
        set first_load [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
        set load_net [[$first_load findITerm [get_property [lindex $pins 0] lib_pin_name]] getNet]
        foreach iterm [$load_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $eco_buffer_cell} {
            error "eco: no buffer made on $name"
        }
        lappend added [$buffer getName]
        touch $load_net
        puts [format "eco: %s drives %d loads of %s from (%.1f, %.1f) um" [$buffer getName] [llength $pins] $name $x $y]
    }
}
if {$slew_buffers} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach name $added {
        set inst [$block findInst $name]
        if {[string match *_slew_* $name]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach name $added {
        [$block findInst $name] setPlacementStatus PLACED
    }
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
    estimate_parasitics -placement
    foreach name $added {
        if {![string match *_slew_* $name]} continue
        set inst [$block findInst $name]
        set out [sta_pin [$inst findITerm Y]]
        set in [sta_pin [$inst findITerm A]]
        puts [format "eco: %s input %.1f ps, output %.1f ps" $name [get_property $in slew_max] [get_property $out slew_max]]
    }
}
puts "eco: $slew_buffers buffers on [llength $slew_nets] nets over $eco_slew_target ps"

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}

# ROUTING
# Global routing is incremental, so only the touched nets get new guides, and detailed routing
# is incremental too: nets that kept their wires are not routed again, so the start database's
# timing holds outside the change. Routing every signal net again moved base paths by up to
# 20 ps on the fourth routed top, more than its setup margin at SS. On the first routed base
# the incremental detailed route stopped twice on DRT-1231 (a pin without an access point) at
# untouched flops 70 um from the change; if it stops, every signal net's wires are removed and
# the detailed route runs again over the guides, which the base's own detailed routing does
# without that error. Clock nets keep their wires unless touched.
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_$tag.rpt

set route_mode incremental
if {[catch {detailed_route -output_drc $reports/eco_${tag}_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    puts "eco: incremental detailed route stopped: $message"
    set route_mode "full, after the incremental route stopped"
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    puts "eco: wires of $unrouted more signal nets removed for the detailed router"
    detailed_route -output_drc $reports/eco_${tag}_drc.rpt -droute_end_iter 64 -verbose 1
}
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

# FILL
set fill_cells {}
foreach cell_flavour {L R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$cell_flavour
    }
}
filler_placement $fill_cells
check_placement -verbose

set fill_same 0
set fill_after 0
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    incr fill_after
    set name [$inst getName]
    if {[dict exists $fill_before $name] &&
            [dict get $fill_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr fill_same
    }
}

# SCAN CHAIN LISTING
# flow/scripts/eco_chains.tcl traces the chains of the finished database in a stage of its own.

# SUMMARY
set lines [list \
    "eco $tag: [llength $added] cells added, [dict size $spares_used] spares used, [llength $moved] moved, [llength $removed] removed" \
    "eco $tag: added plus moved [expr {[llength $added] + [llength $moved]}], limit 400" \
    "eco $tag: $slew_buffers slew buffers on [llength $slew_nets] nets" \
    "eco $tag: [dict size $touched] nets rerouted, detailed route $route_mode" \
    "eco $tag: fill [dict size $fill_before] cells before, $fill_after after, $fill_same in the same place"]
foreach {spare gate} $spares_used {
    lappend lines "eco $tag: spare $spare serves $gate"
}
foreach name $moved {
    lappend lines "eco $tag: moved $name"
}
set handle [open $reports/eco_${tag}_summary.txt w]
foreach line $lines {
    puts $line
    puts $handle $line
}
foreach name $added {
    puts $handle "added $name"
}
foreach name $removed {
    puts $handle "removed $name"
}
close $handle

global_connect
write_db $::env(FFN_OUT)
