source flow/scripts/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(FFN_DONT_USE)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

global_connect
write_db $::env(FFN_OUT)
