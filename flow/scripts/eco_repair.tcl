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
repair_design
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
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
