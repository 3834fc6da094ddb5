read_db $::env(FFN_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each case spoils a copy of a good database in the way that its check must catch.
switch $::env(FFN_FAULT) {
    utilization {
        # Without its macros the slice's rows hold about a third of the area.
        set removed 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "removed $removed macros"
    }
    channels {
        # The second slice moves 4 um east, which widens its west channel past the limit.
        set slice [$block findInst u_slice1]
        if {$slice eq "NULL"} {
            error "no u_slice1"
        }
        set status [$slice getPlacementStatus]
        lassign [$slice getLocation] x y
        $slice setPlacementStatus PLACED
        $slice setLocation [expr {$x + 4 * $dbu}] $y
        $slice setPlacementStatus $status
        puts "moved u_slice1 by 4 um"
    }
    slvt {
        # Every standard cell takes its SLVT twin.
        read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        set swapped 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
            set twin [[ord::get_db] findMaster ${stem}SL]
            # The spare cells are dont_touch, which swapMaster refuses.
            set untouchable [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
            $inst setDoNotTouch $untouchable
        }
        puts "swapped $swapped cells to SLVT"
    }
    default {
        error "unknown fault $::env(FFN_FAULT)"
    }
}

write_db $::env(FFN_OUT)
