source flow/scripts/top_load_corners.tcl

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(FFN_SDC)
report_corners global_route_unrepaired

# REPAIR ON ROUTED WIRES
free_test_ports
repair_design -max_wire_length $repair_max_wire_length -slew_margin $repair_slew_margin
hold_test_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $global_route_setup_margin
# Setup repair removes and resizes buffers without regard to the slice pins' slew limit: on a
# first try at the third routed top it left a 236 um net to two slice pins at 650 ps. Slew is
# repaired once more behind it.
free_test_ports
repair_design -max_wire_length $repair_max_wire_length -slew_margin $repair_slew_margin
hold_test_ports
free_test_ports
# With the stock cap of 20% new buffers, hold repair at the tree stage gave up at -83 ps, mostly
# on scan paths between leaves that the balance chains skew at FF. With a cap of 60% the same
# database repaired to +8 ps.
repair_hold_off_enables $hold_margin
hold_test_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# CLOCK SLEW
# Last, on the global routes, which read clock slews nearer sign-off's than the placement
# estimate that the tree stage worked on. A first try also cut leaves to 20 um here, after hold
# repair, and the copies moved arrivals enough to leave setup at -37.4 ps and hold at -12.3 ps;
# the tree stage now cuts to that span, and this stage only sizes drivers. It comes after the other repairs, because repair_design
# stopped with EST-0104 (inconsistent parasitics state) on a database whose clock drivers had
# been resized. The routed-database repair stage sees the arrivals that the new sizes give.
source $::env(FFN_CLOCK_CONFIG)
source flow/scripts/top_clock_repair.tcl
global_route -start_incremental
repair_clock_slew $clock_slew_limit_routed global_route
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_clock_slew.rpt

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
report_slice_balance global_route
report_corners global_route

global_connect
write_db $::env(FFN_OUT)
