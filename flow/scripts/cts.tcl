set ::clock_tree_built 0
source flow/scripts/load_corners.tcl

# CLOCK TREE
# The SRAM clock pins stay with the tree builder, which gives them a macro tree of their own.
# Hanging them on nearby register-tree buffers instead failed here, because the ungated buffers
# are few and far from the SRAM rows, and hold repair then ran out of buffers.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(FFN_SDC)
estimate_parasitics -placement
report_corners cts_unrepaired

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
# alongside the functional ones. The hold margin covers the few picoseconds that flat timing
# at the top reads worse than the block alone.
repair_timing -setup -repair_tns 100 -setup_margin 20
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin 10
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
