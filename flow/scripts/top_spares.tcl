source flow/scripts/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set flavour [lindex [split $::env(FFN_TAP_CELL) _] end]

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
