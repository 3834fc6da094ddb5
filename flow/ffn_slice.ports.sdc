# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have typical views only, so their own delays get a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS FACING THE TOP
# Every slice input comes from a register in the top and every output goes to one, and the top
# balances those registers to the slice's own insertion delay. The budgets therefore count from
# the slice's mean clock arrival, and the top's side takes 400 ps of each transfer.
source /opt/signoff/sdc.tcl
set top_side [at_mean_arrival clk]
set_input_delay {*}$top_side -max 400 [all_inputs -no_clocks]
set_input_delay {*}$top_side -min 0 [all_inputs -no_clocks]
set_output_delay {*}$top_side -max 400 [all_outputs]
set_output_delay {*}$top_side -min 0 [all_outputs]
