source flow/scripts/load.tcl
estimate_parasitics -placement
set report $::env(FFN_OUT)
set block [ord::get_db_block]

# Module of a pin: its instance's hierarchy, a slice's own name, or "port".
proc module_of {pin} {
    set parts [split [get_full_name $pin] /]
    if {[llength $parts] < 2} {
        return port
    }
    if {[llength $parts] == 2} {
        set inst [[ord::get_db_block] findInst [lindex $parts 0]]
        return [expr {[[$inst getMaster] isBlock] ? [lindex $parts 0] : "top"}]
    }
    return [join [lrange $parts 0 end-2] /]
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report

# LIMITING MODULES
# The worst path to each of the 500 worst endpoints, counted by the modules at
# its two ends.
set by_module {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1] {
    set key "[module_of [get_property $path startpoint]] -> [module_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $by_module $key]} {
        dict set by_module $key [list $slack 0]
    }
    lassign [dict get $by_module $key] worst count
    dict set by_module $key [list [expr {min($worst, $slack)}] [incr count]]
}
set handle [open $report a]
puts $handle "\nLimiting modules among the 500 worst endpoints (worst slack ps, endpoints)"
foreach entry [lsort -real -index 1 [lmap {key value} $by_module {list $key [lindex $value 0] [lindex $value 1]}]] {
    lassign $entry key worst count
    puts $handle [format "  %-60s %8.1f %5d" $key $worst $count]
}
close $handle

# SLICE BOUNDARY
set slices [get_cells *u_slice*]
report_checks -path_delay max -to $slices -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -from $slices -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report

# PICKER LOOP
# Queue update and pick: every register-to-register path inside the picker
# and the queue.
set loop_cells [get_cells $picker_loop_cells]
set loop_paths [find_timing_paths -path_delay max -from $loop_cells -to $loop_cells -group_path_count 1]
set loop_slack [expr {[llength $loop_paths] ? [get_property [lindex $loop_paths 0] slack] : "none"}]
report_checks -path_delay max -from $loop_cells -to $loop_cells -fields {fanout cap slew} -digits 1 >> $report

# AREA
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
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
set die [$block getDieArea]

set summary [format "outline %.3f x %.3f um, wns %.1f ps, tns %.1f ps, picker loop slack %s ps, top cells %.0f um2 in %.0f um2 of rows (%.1f%%)" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [expr {$loop_slack eq "none" ? "none" : [format %.1f $loop_slack]}] \
    $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
puts "report: $summary"
set handle [open $report a]
puts $handle "\n$summary"
close $handle
