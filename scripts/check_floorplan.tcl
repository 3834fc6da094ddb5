source $::env(FFN_CONFIG)

if {[file extension $::env(FFN_IN)] eq ".def"} {
    read_lef $::env(FFN_TECH_LEF)
    foreach lef $::env(FFN_LEFS) {
        read_lef $lef
    }
    read_def $::env(FFN_IN)
} else {
    read_db $::env(FFN_IN)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc result {ok text} {
    global misses
    puts "[expr {$ok ? "ok  " : "MISS"}] $text"
    if {!$ok} {
        incr misses
    }
}

proc missing {items} {
    return [expr {[llength $items] ? ": [llength $items] [lrange $items 0 4]" : ""}]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# UTILIZATION
# The outline was sized for the synthesized cells times 1.35, which covers scan, tree, hold
# and repair. The projection counts the scan flops at their plain size and applies the factor
# to every other cell but the taps, so buffers from timing-driven placement make it slightly
# pessimistic. The measured figure counts everything as it stands and may not exceed the band.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set plain_area {}
foreach {plain scan} $scan_swaps {
    dict set plain_area $scan $plain
}
set macro_area 0.0
set cell_area 0.0
set logic_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^(SDFHx\d)(_ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster "[dict get $plain_area $drive]$flavour"]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set logic_area [expr {$logic_area + $area}]
}
set measured [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
set projected [expr {100.0 * ($macro_area + 1.35 * $logic_area) / $core_area}]
puts [format "core %.3f x %.3f um, %.0f um2, macros %.0f um2, cells %.0f um2" \
    [um [$core dx]] [um [$core dy]] $core_area $macro_area $cell_area]
result [expr {abs($projected - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization projected %.1f%% (target %.0f%% +- %.0f)" $projected $utilization_target $utilization_tolerance]
result [expr {$measured <= $utilization_target + $utilization_tolerance}] \
    [format "utilization measured %.1f%%" $measured]
result [expr {$unplaced == 0}] "instances unplaced: $unplaced"

# MACROS
set core_left [$core xMin]
set core_right [$core xMax]
set halo [expr {round($macro_halo * $dbu)}]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
foreach {group spec} $macro_groups {
    set members {}
    foreach name [lsort -dictionary [dict keys $macros]] {
        set inst [dict get $macros $name]
        if {[[$inst getMaster] getName] eq [dict get $spec master] && [string match [dict get $spec path] $name]} {
            lappend members $inst
        }
    }
    result [expr {[llength $members] == [dict get $spec count]}] \
        "macro group $group: [llength $members] of [dict get $spec count]"
    set side [lindex [split [dict get $spec anchor] _] 0]
    set wrong {orientation {} edge {} grid {} halo {} rows {}}
    foreach inst $members {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getOrient] ne [dict get $spec orient]} {
            dict lappend wrong orientation "$name [$inst getOrient]"
        }
        if {[dict get $spec stack] eq "column"} {
            set edge [expr {$side eq "west" ? [$box xMin] - $core_left : $core_right - [$box xMax]}]
            if {$edge < 0 || $edge >= 0.054 * $dbu} {
                dict lappend wrong edge [format "%s %.3f um" $name [um $edge]]
            }
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            dict lappend wrong grid $name
        }
        set keepout [$inst getHalo]
        if {$keepout eq "NULL" || min([$keepout xMin], [$keepout yMin], [$keepout xMax], [$keepout yMax]) < $halo} {
            dict lappend wrong halo $name
        }
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
                [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
                dict lappend wrong rows $name
                break
            }
        }
        dict unset macros $name
    }
    result [expr {![llength [dict get $wrong orientation]]}] \
        "macro group $group orientation [dict get $spec orient][missing [dict get $wrong orientation]]"
    if {[dict get $spec stack] eq "column"} {
        result [expr {![llength [dict get $wrong edge]]}] \
            "macro group $group flush with the $side core edge[missing [dict get $wrong edge]]"
    }
    result [expr {![llength [dict get $wrong grid]]}] \
        "macro group $group on the manufacturing grid[missing [dict get $wrong grid]]"
    result [expr {![llength [dict get $wrong halo]]}] \
        "macro group $group halo of $macro_halo um[missing [dict get $wrong halo]]"
    result [expr {![llength [dict get $wrong rows]]}] \
        "macro group $group keep-out free of rows[missing [dict get $wrong rows]]"
}
result [expr {[dict size $macros] == 0}] "every macro in a group[missing [dict keys $macros]]"

# MACRO LEGALITY
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
    }
}
set outside {}
set overlapping {}
foreach inst $blocks {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    foreach other $blocks {
        if {[string compare [$other getName] [$inst getName]] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend overlapping "[$inst getName]/[$other getName]"
        }
    }
}
result [expr {![llength $outside]}] "macros inside the core[missing $outside]"
result [expr {![llength $overlapping]}] "macros overlap nothing[missing $overlapping]"

# PINS
set die [$block getDieArea]
set top_signal_layer [layer_number [lindex [split $signal_layers -] 1]]
set off_north {}
set too_high {}
set supply_pins 0
set supply_off {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                incr supply_pins
                if {$layer ne $supply_pin_layer} {
                    lappend supply_off "$name/$layer"
                }
                continue
            }
            if {[$box yMax] != [$die yMax]} {
                lappend off_north $name
            }
            if {[layer_number $layer] > $top_signal_layer} {
                lappend too_high "$name/$layer"
            }
        }
    }
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        lappend off_north $name
    }
}
result [expr {![llength $off_north]}] "signal pins on the north edge[missing $off_north]"
result [expr {![llength $too_high]}] "signal pins on [lindex [split $signal_layers -] 1] or below[missing $too_high]"
result [expr {$supply_pins > 0 && ![llength $supply_off]}] \
    "supply pins $supply_pins, on $supply_pin_layer only[missing $supply_off]"

# SCAN
# Chains are stitched in a later stage, so only the scan cells and their enables are held here.
set scan_enable [$block findBTerm scan_en]
proc on_scan_enable {net} {
    global scan_enable
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {$bterm eq $scan_enable} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set plain 0
set flops 0
set gates 0
set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        incr plain
    } elseif {[string match SDFH* $master] || [string match ICG* $master]} {
        if {[string match SDFH* $master]} {
            incr flops
        } else {
            incr gates
        }
        if {$scan_enable eq "NULL" || ![on_scan_enable [[$inst findITerm SE] getNet]]} {
            lappend loose [$inst getName]
        }
    }
}
result [expr {$flops > 0 && $plain == 0}] "scan flops $flops, flops without scan $plain"
result [expr {$gates > 0}] "clock gates $gates"
result [expr {![llength $loose]}] "scan cells with SE on scan_en[missing $loose]"
puts "note chains are not stitched yet and were not checked"

# ROUTING LAYERS
# The layer limits are the specification's, read from the level's limits file.
set handle [open signoff/$::env(FFN_LEVEL).limits.toml]
set limits [read $handle]
close $handle
regexp {\ntop_layer *= *"(\w+)"} $limits -> limit_layer
regexp {\ntop_supply_layer *= *"(\w+)"} $limits -> limit_supply_layer
set top_clock_layer [layer_number [lindex [split $clock_layers -] 1]]
result [expr {$top_signal_layer == [layer_number $limit_layer] && $top_clock_layer <= [layer_number $limit_layer]}] \
    "routing layers: signals $signal_layers, clocks $clock_layers (limit $limit_layer)"
result [expr {$supply_pin_layer eq $limit_supply_layer}] "supply pin layer $supply_pin_layer (limit $limit_supply_layer)"

set top_supply_layer 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply_layer} {
                set top_supply_layer [$layer getRoutingLevel]
            }
        }
    }
}
set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]
            break
        }
    }
}
result [expr {![llength $unpowered]}] "supply pins of every instance connected[missing $unpowered]"
set top_supply_name [expr {$top_supply_layer ? [[$tech findRoutingLayer $top_supply_layer] getName] : "no layer"}]
result [expr {$top_supply_layer == [layer_number $supply_pin_layer]}] "power grid tops out on $top_supply_name"

puts "floorplan check: $misses misses"
exit [expr {$misses ? 1 : 0}]
