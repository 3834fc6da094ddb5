source flow/scripts/load_corners.tcl

# GLOBAL ROUTE
# The platform's adjustment of 0.25 on every layer left no overflow in the second routed run.
# The SRAMs' own M5 straps then took vertical tracks over the output banks, where the partial
# sums climb to the adder trees, and 1,859 M5 and 245 M3 gcells overflowed by one track. Those
# two layers keep less in reserve.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.10
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(FFN_SDC)
report_corners global_route_unrepaired

# REPAIR ON ROUTED WIRES
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}
repair_design
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 10
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}
repair_hold $global_route_hold_margin
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so both commands are expected to find nothing.
repair_antennas -iterations 5
check_antennas -report_file $reports/global_route_antennas.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 1 > $reports/global_route_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/global_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
report_corners global_route

global_connect
write_db $::env(FFN_OUT)
