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
# Each group is created at the placed centre of its anchor logic and
# legalized with the rest in the next stage. All inputs share one tie-low net,
# and the cells, the tie and its net are dont_touch so that repair leaves them.
foreach {group pattern} $spare_anchors {
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] ix iy
            incr x $ix
            incr y $iy
            incr count
        }
    }
    if {!$count} {
        error "spare anchor $pattern matches no placed cell"
    }
    set centre_x [expr {$x / $count}]
    set centre_y [expr {$y / $count}]

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] spare_${group}_tie]
    $tie setLocation $centre_x $centre_y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $tie_net
    set untouchable [list $tie]

    set index 0
    foreach {cell number} $spare_mix {
        set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            error "no spare master ${cell}_ASAP7_75t_$flavour"
        }
        for {set copy 0} {$copy < $number} {incr copy} {
            set spare [odb::dbInst_create $block $master spare_${group}_$index]
            # A 6-wide block at 1.5 um steps, so legalization moves each one only a little.
            set dx [ord::microns_to_dbu [expr {1.5 * ($index % 6 - 2.5)}]]
            set dy [ord::microns_to_dbu [expr {1.5 * ($index / 6 - 2)}]]
            $spare setLocation [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]
            $spare setPlacementStatus PLACED
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend untouchable $spare
            incr index
        }
    }
    # global_connect skips dont_touch cells, so their supply pins are tied first.
    global_connect
    foreach inst $untouchable {
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    puts [format "spares: %d cells near %s at (%.1f, %.1f) um" $index $pattern \
        [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
}

global_connect
write_db $::env(FFN_OUT)
