source flow/scripts/load.tcl

set views $::env(FFN_OUT)
file mkdir $views

# LAYOUT VIEW
write_abstract_lef -bloat_occupied_layers $views/$::env(FFN_LEVEL).lef

# TIMING VIEW
# The model would count the clock port's driving cell into every arc, so the clock is made
# ideal at the port first. The session holds the SS corner alone.
set_drive 0 [get_ports clk]
estimate_parasitics -placement
write_timing_model -library_name $::env(FFN_LEVEL)_SS -cell_name $::env(FFN_LEVEL) \
    $views/$::env(FFN_LEVEL)_SS.lib
