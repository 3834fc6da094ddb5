set ::clock_tree_built 0
source flow/scripts/load_corners.tcl
source $::env(FFN_CLOCK_CONFIG)

source flow/scripts/clock_gates.tcl

# CLOCK TREE
# Only the root net gets a tree. Behind each gate copy the registers hang directly on the gate,
# so every gated register is one gate delay behind the tree's leaves, and the SRAM clock pins
# join the same tree. The leaves are smaller than the stock ones, because the routed leaf wires
# were slower than the M5 estimate that the tree is built on.
clock_tree_synthesis -clk_nets clk -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 18 \
    -repair_clock_nets

# CLOCK ROOT
# The port drove the wire to the tree's root at the slice's centre, 150 um away, and that wire
# took 130 ps at SS. A strong buffer is placed under the pin. It is inserted once the tree is
# built, since the tree builder finds no clock on a net behind a buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]
set clock_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
insert_buffer -buffer_cell $clock_root_buffer -load_pins $clock_loads \
    -location [list $root_x $root_y] -buffer_name clock_root_buffer -net_name clock_root

set ::clock_tree_built 1
read_sdc $::env(FFN_SDC)
estimate_parasitics -placement
report_corners cts_tree
source flow/scripts/clock_balance.tcl

# The port budgets count from the registers' mean arrival, which the SDC reads when it is
# loaded, so it is read again on the balanced tree.
read_sdc $::env(FFN_SDC)
report_corners cts_unrepaired

# SCAN ORDER
# The chains are stitched again over the balanced leaves (flow/scripts/scan_order.tcl).
source flow/scripts/scan_order.tcl
order_scan_chains {{0 ""} {1 ""} {2 ""} {3 ""}} $scan_window_flops $::env(FFN_BUILD)/scan_chains.txt
estimate_parasitics -placement
report_corners cts_ordered

# ELECTRICAL REPAIR
# Every input gets a buffer at its pin, so that the top's driver never sees the slice's logic
# directly. As at placement, the scan enable is freed so that its net gets buffered.
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}
buffer_ports -inputs
repair_design
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD AT BOTH CORNERS
# Hold is repaired with the scan enable free, so that the shift paths from QN to SI are timed
# alongside the functional ones.
repair_timing -setup -repair_tns 100 -setup_margin 20
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}
repair_hold $cts_hold_margin
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement

# REPORTS
report_clock_latency -clock clk > $reports/cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 1 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/cts_hold_paths.rpt
report_corners cts

global_connect
write_db $::env(FFN_OUT)
