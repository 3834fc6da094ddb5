source flow/scripts/load.tcl

# OUTLINE FROM SYNTHESIS
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set derived_area [expr {($macro_area + 1.35 * $cell_area) / ($utilization_target / 100.0)}]
set aspect [expr {$core_height / $core_width}]
set derived_width [expr {sqrt($derived_area / $aspect)}]
puts [format "outline: macros %.0f um2, cells %.0f um2, derived core %.0f um2 (%.1f x %.1f um)" \
    $macro_area $cell_area $derived_area $derived_width [expr {$derived_area / $derived_width}]]
puts [format "outline: using %.3f x %.3f um" $core_width $core_height]

# CORE AND ROWS
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

write_db $::env(FFN_OUT)
