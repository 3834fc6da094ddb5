set ::clock_tree_built 0
source flow/scripts/load_corners.tcl

# CLOCK GATES AT THEIR SINKS
# The placer leaves each clock gate beside its enable logic, so that its gated net crossed the
# slice: in the second routed run a leaf behind the drain's gate spanned 56 um by 48 um and its
# sinks saw 147 ps of slew at TT. Each gate is moved to the centre of the cells it clocks before
# the tree is built, and the tree builder then starts each gated branch where its sinks are.
set moved_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        set box [$load getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} continue
    set master [$inst getMaster]
    $inst setLocation [expr {int($sum_x / $count - [$master getWidth] / 2)}] \
        [expr {int($sum_y / $count - [$master getHeight] / 2)}]
    incr moved_gates
}
puts "moved $moved_gates clock gates to the centre of their sinks"
detailed_placement

# CLOCK TREE
# The SRAM clock pins stay with the tree builder, which gives them a macro tree of their own.
# Hanging them on nearby register-tree buffers instead failed here, because the ungated buffers
# are few and far from the SRAM rows, and hold repair then ran out of buffers. The leaves are
# smaller than the stock ones, because the routed leaf wires were slower than the M5 estimate
# that the tree is built on.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 18 \
    -repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(FFN_SDC)
estimate_parasitics -placement
report_corners cts_tree
source flow/scripts/clock_balance.tcl

# The port budgets count from the registers' mean arrival, which the SDC reads when it is
# loaded, so it is read again on the balanced tree.
read_sdc $::env(FFN_SDC)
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
# alongside the functional ones. In the second routed run, scan paths repaired to a 10 ps margin
# read -12.2 ps at FF once routed, so the margin is wider here and again at global route, and
# also covers the few picoseconds that flat timing at the top reads worse than the block alone.
repair_timing -setup -repair_tns 100 -setup_margin 20
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin 20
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
