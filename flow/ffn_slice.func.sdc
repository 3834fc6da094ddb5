# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan_en low, so the clock gates follow their enables and every scan
# mux selects D.
set_case_analysis 0 [get_ports scan_en]

source flow/ffn_slice.ports.sdc
