source $::env(FFN_CONFIG)
set_thread_count $::env(FFN_THREADS)

# CORNERS
# From the clock tree on, repair sees SS and FF together. The FF views are the SS list with the
# corner renamed. The SRAMs have one typical view, which serves both corners.
define_corners slow fast
foreach lib $::env(FFN_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}

# Every stage after the clock tree times propagated clocks. The clock tree stage clears this
# before it loads the placed design.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}
read_db $::env(FFN_IN)
read_sdc $::env(FFN_SDC)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(FFN_DONT_USE)
source flow/scripts/hold_repair.tcl
set reports $::env(FFN_BUILD)/reports

proc report_corners {stage} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
            $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
    }
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    lappend lines [format "%s: utilization %.1f%%, design area %.0f um2, %d instances" $stage \
        [expr {[rsz::utilization] * 100}] $area [llength [[ord::get_db_block] getInsts]]]
    set handle [open $::reports/${stage}_summary.txt w]
    foreach line $lines {
        puts $line
        puts $handle $line
    }
    close $handle
}
