source flow/scripts/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set flavour [lindex [split $::env(FFN_TAP_CELL) _] end]

# CONSTANT NETS
# Synthesis drives a constant module output from a tie cell through a buffer. Two such buffers
# in u_activation (act_value_a[7] and act_value_b[7], the sign bits of values that are never
# negative) each drove a 350 um net to all four slices. Repair leaves a constant net alone, so
# the second routed top read 603 ps of slew on one at SS. Each buffer behind a tie that drives
# no port is removed, its loads join the tie's net, and repair_tie_fanout then gives every load
# a tie cell of its own beside it. This runs before the spares are made, whose tie is dont_touch.
set tie_masters {}
set tie_buffers {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set buffer [$load getInst]
            if {$buffer eq $inst || ![string match BUF* [[$buffer getMaster] getName]]} continue
            foreach out [$buffer getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]] == 0} {
                    lappend tie_buffers [list $buffer [$iterm getNet] [$out getNet]]
                    dict set tie_masters [[$inst getMaster] getName] [$iterm getMTerm]
                }
            }
        }
    }
}
foreach entry $tie_buffers {
    lassign $entry buffer tie_net out_net
    foreach load [$out_net getITerms] {
        if {[$load getInst] eq $buffer} continue
        $load disconnect
        $load connect $tie_net
    }
    puts "constant nets: [$buffer getName] removed, [$out_net getName] joined to [$tie_net getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
}
dict for {master mterm} $tie_masters {
    set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$master/[$mterm getName]
}
puts "constant nets: [llength $tie_buffers] buffers behind tie cells removed"

# SPARE CELLS
# Each group spreads its clusters over its units' placed cells, one cluster at a time at the
# cell that splits them into equal parts. A cluster's inputs share one tie-low net, so that
# freeing an input is a change of wiring alone. Gates, ties and tie nets are dont_touch. Flops
# are left free, because the scan stitch, the clock tree builder and hold repair must connect
# them (a dont_touch flop stops the tree builder); their D is tied and SI is looped to QN until
# the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
proc unit_cells {patterns} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                lappend cells [list $x $y]
                break
            }
        }
    }
    return $cells
}

proc cluster_sites {cells count} {
    set columns [expr {int(ceil(sqrt($count)))}]
    set rows [expr {int(ceil($count / double($columns)))}]
    set by_x [lsort -integer -index 0 $cells]
    set sites {}
    for {set column 0} {$column < $columns} {incr column} {
        set strip [lrange $by_x [expr {$column * [llength $by_x] / $columns}] \
            [expr {($column + 1) * [llength $by_x] / $columns - 1}]]
        set strip [lsort -integer -index 1 $strip]
        for {set row 0} {$row < $rows && [llength $sites] < $count} {incr row} {
            lappend sites [lindex $strip [expr {(2 * $row + 1) * [llength $strip] / (2 * $rows)}]]
        }
    }
    return $sites
}

set spare_count 0
foreach {group patterns clock clusters mix} $spare_groups {
    set cells [unit_cells $patterns]
    if {[llength $cells] < $clusters} {
        error "spare group $group: [llength $cells] cells match $patterns"
    }
    set clock_net [[$block findBTerm $clock] getNet]
    set cluster 0
    set group_area 0.0
    foreach site [cluster_sites $cells $clusters] {
        lassign $site centre_x centre_y
        set prefix spare_${group}_$cluster
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] ${prefix}_tie]
        $tie setLocation $centre_x $centre_y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $tie_net
        set untouchable [list $tie]

        set index 0
        foreach {cell number} [set spare_mix_$mix] {
            set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
            if {$master eq "NULL"} {
                error "no spare master ${cell}_ASAP7_75t_$flavour"
            }
            for {set copy 0} {$copy < $number} {incr copy} {
                set spare [odb::dbInst_create $block $master ${prefix}_$index]
                # A block six cells wide at 1.5 um steps, so legalization moves each one only a little.
                set dx [ord::microns_to_dbu [expr {1.5 * ($index % 6 - 2.5)}]]
                set dy [ord::microns_to_dbu [expr {1.5 * ($index / 6 - 1)}]]
                $spare setLocation [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]
                $spare setPlacementStatus PLACED
                if {[string match SDFH* $cell]} {
                    set output [odb::dbNet_create $block ${prefix}_${index}_q]
                    [$spare findITerm QN] connect $output
                    [$spare findITerm SI] connect $output
                    [$spare findITerm SE] connect $scan_enable
                    [$spare findITerm CLK] connect $clock_net
                    [$spare findITerm D] connect $tie_net
                } else {
                    foreach iterm [$spare getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                    lappend untouchable $spare
                }
                set group_area [expr {$group_area + [ord::dbu_to_microns [$master getWidth]] * \
                    [ord::dbu_to_microns [$master getHeight]]}]
                incr index
            }
        }
        # global_connect skips dont_touch cells, so their supply pins are tied first.
        global_connect
        foreach inst $untouchable {
            $inst setDoNotTouch 1
        }
        $tie_net setDoNotTouch 1
        incr spare_count $index
        incr cluster
    }
    puts [format "spares: %s, %d clusters of %d cells on %s, %.1f um2" $group $cluster $index $clock $group_area]
}
puts "spares: $spare_count cells"

global_connect
write_db $::env(FFN_OUT)
