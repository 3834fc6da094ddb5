# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds scan_en high, which opens every clock gate and selects SI at every scan flop.
set_case_analysis 1 [get_ports scan_en]

source flow/ffn_slice.ports.sdc
