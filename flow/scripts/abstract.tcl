source $::env(FFN_CONFIG)
set_thread_count $::env(FFN_THREADS)

set level $::env(FFN_LEVEL)
set corner $::env(FFN_CORNER)
set views [file dirname $::env(FFN_OUT)]
file mkdir $views

# ONE CORNER
# Each corner's view is written in a session that holds that corner alone.
foreach lib $::env(FFN_LIBS) {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $::env(FFN_IN)
read_sdc $::env(FFN_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# LAYOUT VIEW
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# TIMING VIEW
# The model would count the clock port's driving cell into every arc, so the clock is made
# ideal at the port first.
set_drive 0 [get_ports clk]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(FFN_OUT)
