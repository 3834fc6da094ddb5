# CLOCK GATE WRAPPER
# Every clock gate comes out as the one ICG cell named by ICG_CELL, with SE on the test enable,
# whatever cell or model the wrapper holds in RTL. The resizer may not touch ICG cells, so the
# drive is chosen here. The frontend gives each instance its own copy of the wrapper, so all
# copies are pointed at the one replacement.
set icg_file $::env(OBJECTS_DIR)/ffn_clock_gate_icg.v
set handle [open $icg_file w]
puts $handle "module ffn_clock_gate (input clk, input enable, input test_enable, output gated_clk);"
puts $handle "  $::env(ICG_CELL) u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));"
puts $handle "endmodule"
close $handle

read_verilog -overwrite $icg_file
chtype -set ffn_clock_gate t:ffn_clock_gate*
hierarchy -check -top $::env(DESIGN_NAME)
