source flow/scripts/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(FFN_DONT_USE)
set reports $::env(FFN_BUILD)/reports

# ELECTRICAL REPAIR
# Repair skips a net that case analysis holds constant, which would leave the scan enable
# unbuffered on every flop. The test ports are freed for this step only, and setup repair
# then times the functional mode alone.
estimate_parasitics -placement
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}
repair_design
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}

# SETUP REPAIR
# Repair aims 30 ps past zero, because placement parasitics read about 30 ps more slack than
# a global route of the same placement gives.
repair_timing -setup -repair_tns 100 -setup_margin 30

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement

# REPORTS
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -digits 1 \
    > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set block [ord::get_db_block]
set cells 0
set slvt 0
set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    if {[string match SDFH* $master]} { incr flops }
    if {[string match ICG* $master]} { incr gates }
}
set summary [format "wns %.1f ps, tns %.1f ps, hold wns %.1f ps, utilization %.1f%%, cells %d (scan flops %d, clock gates %d), slvt %.1f%%" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [expr {[rsz::utilization] * 100}] $cells $flops $gates [expr {100.0 * $slvt / $cells}]]
puts "place: $summary"
set handle [open $reports/place_summary.txt w]
puts $handle $summary
close $handle

global_connect
write_db $::env(FFN_OUT)
