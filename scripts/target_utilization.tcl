source $::env(FFN_CONFIG)
read_db $::env(FFN_IN)

# UTILIZATION
# Standard cells (taps, ties and the tree included) and macros over the core box. Fillers
# and decaps are the kit's CORE SPACER cells, which fill every free site after routing, so
# they are left out. Before fill this is the flow's rsz::utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area <= 0} {
    puts "utilization: the database has no core area"
    exit 2
}

set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set spacers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr spacers
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0} {
    puts "utilization: the database has no standard cells"
    exit 2
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {$utilization_target - $utilization_tolerance}]
set high [expr {$utilization_target + $utilization_tolerance}]
set ok [expr {$utilization >= $low && $utilization <= $high}]
puts [format "core %.0f um2, %d cells %.0f um2, %d macros %.0f um2, %d fill and decap cells left out" \
    $core_area $cells $cell_area $macros $macro_area $spacers]
puts "estimate: the macro area is that of the abstract SRAM models"
puts [format "%s utilization %.2f%% (target %.1f%%, band %.1f%% to %.1f%%)" \
    [expr {$ok ? "PASS" : "FAIL"}] $utilization $utilization_target $low $high]
exit [expr {$ok ? 0 : 1}]
