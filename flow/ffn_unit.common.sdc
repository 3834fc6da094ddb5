# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_en and test_mode are static in each mode and are held at its value.
set_case_analysis $scan_mode [get_ports scan_en]
# test_mode also selects the bypass of the core reset synchronizer.
set_case_analysis $scan_mode [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The predictor SRAM has a typical view only, so its own delays get a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# RESET
# rst_n is asynchronous and reaches only its synchronizer, or the reset logic
# through the test-mode bypass, so it is bounded to a clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The input delay only gives the bound a clocked start. Without it OpenSTA counts the
# synchronizer's D pin as an unconstrained endpoint, though the bound applies.
set_input_delay 0 -clock clk [get_ports rst_n]
# The bound replaces the hold check of an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# TOKEN STREAM
set token_inputs [get_ports {tok_valid tok_last tok_data[*]}]
set_input_delay {*}$clk_outside -max 450 $token_inputs
set_input_delay {*}$clk_outside -min 0 $token_inputs
set_output_delay {*}$clk_outside -max 450 [get_ports tok_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports tok_ready]

# WEIGHT STREAM
set weight_inputs [get_ports {wgt_valid wgt_addr[*] wgt_data[*]}]
set_input_delay {*}$clk_outside -max 500 $weight_inputs
set_input_delay {*}$clk_outside -min 0 $weight_inputs
set_output_delay {*}$clk_outside -max 500 [get_ports wgt_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports wgt_ready]

# RESULT STREAM
set result_outputs [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$clk_outside -max 450 $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs
set_input_delay {*}$clk_outside -max 450 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]

# AHB-LITE
# hresetn is asserted and released on an hclk edge, so it is timed with the bus.
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set_input_delay {*}$hclk_outside -max 900 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$hclk_outside -max 900 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# SCAN CHAINS
# Chains 0 to 18 shift on clk and chain 19 on hclk.
for {set chain 0} {$chain < 20} {incr chain} {
    set outside [expr {$chain < 19 ? $clk_outside : $hclk_outside}]
    set_input_delay {*}$outside -max 300 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 300 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}

# scan_en gets the scan inputs' budget, as every slice input has one. Case analysis holds it in
# both modes, so the budget applies only where that is moved to the scan flops' SE pins.
set_input_delay {*}$clk_outside -max 300 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# CLOCK CROSSINGS
# Every clk to hclk path is a synchronizer input (acknowledge, core-ready, core
# reset, irq) or data held stable behind one, so it is bounded to a clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a crossing has no meaningful hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Every hclk to clk path is a synchronizer input (request, fabric reset) or the
# request's address and data, which are held while it is high.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing has no meaningful hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn also reaches the clk domain, through its own two-stage synchronizer only. Its input
# delay is the bus's 900 ps after the mean hclk arrival, which the clk-period bound would leave
# no room for once the tree is built, so that crossing is bounded to the input delay plus a clk
# period. The wire from the pin to the synchronizer then gets a clk period, as every other
# crossing does.
set_max_delay [expr {900 + $clk_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
