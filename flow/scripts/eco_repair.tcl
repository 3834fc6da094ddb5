source $::env(FFN_LOAD)
source $::env(FFN_ECO_CONFIG)

# SIGN-OFF PARASITICS
# The repair reads the sign-off command's own extraction of the routed database, so that it
# starts from the slack that sign-off reports rather than from the flow's estimate.
read_spef -corner slow $::env(FFN_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(FFN_SPEF_DIR)/FF.spef
report_corners eco_start

# REPAIR
# Fillers and decaps come out first, so that new and resized cells find room. Every cell
# already placed is locked, so that legalization moves only what the repair adds or resizes.
set block [ord::get_db_block]
set fillers {}
foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]] || [string match FILLER* [[$inst getMaster] getName]]} {
        lappend fillers $inst
    }
}
foreach inst $fillers {
    odb::dbInst_destroy $inst
}
set locked {}
set cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_pins {}
foreach net [$block getNets] {
    dict set net_pins [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $eco_slew_margin

# SLEW SPLITS
# repair_design leaves a long net whose driver is already its largest buffer over the limit: the
# first build with the hold cells kept the scan enable of three of the up lane's gate copies at
# 323.1 ps at FF on sign-off's parasitics, behind a BUFx24. Each net that still has a load over
# eco_slew_limit ps gets a buffer at the centre of its half of the loads farther from its driver.
set split_count 0
set split_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[get_property $pin slew_max] > $eco_slew_limit} {
        dict set split_nets [get_full_name [get_nets -of_objects $pin]] [get_nets -of_objects $pin]
    }
}
dict for {name net} $split_nets {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $loads] < 2 || [llength $driver] != 1} continue
    set points [lmap load $loads {
        set box [[sta::sta_to_db_pin $load] getBBox]
        list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set middle [expr {[llength $points] / 2}]
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set driver_at [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set low [lrange $points 0 [expr {$middle - 1}]]
    set high [lrange $points $middle end]
    set far [expr {abs([lindex $high end $axis] - $driver_at) >= abs([lindex $low 0 $axis] - $driver_at) ? $high : $low}]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / double([llength $far]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 2}]] / double([llength $far]) / $dbu}]
    incr split_count
    insert_buffer -buffer_cell $eco_split_buffer -load_pins [lmap point $far {lindex $point 0}] \
        -location [list $x $y] -buffer_name slew_split_$split_count -net_name slew_split_net_$split_count
}
puts "eco: $split_count nets split for slew"
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}
repair_hold $eco_hold_margin -max_buffer_percent 10
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# NETS TO REROUTE
# The router keeps the wires of every net, so each net whose pins changed, or whose cells were
# added, resized or moved, loses its wires.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] &&
            [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "unrouted nets remain after the repair"
}

# FILL
set fill_cells {}
foreach flavour {L R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose

global_connect
write_db $::env(FFN_OUT)
