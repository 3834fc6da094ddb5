source $::env(FFN_CONFIG)
set_thread_count 4

set build $::env(FFN_BUILD)
set level $::env(FFN_LEVEL)
set corner $::env(FFN_CORNER)
set views [file dirname $::env(FFN_OUT)]

# ONE CORNER
# Each corner's view is written in a session that holds that corner alone. With several loaded,
# the fast view would get the slow corner's clock-to-output.
foreach lib $::env(FFN_LIBS) {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $::env(FFN_IN)

# CONSTRAINTS WITHOUT THE INPUT DRIVER
# write_timing_model would count the driving cell of every input into its arcs, so the view is
# written with set_driving_cell skipped. The top times its own drivers.
rename set_driving_cell set_driving_cell_skipped
set skipped 0
proc set_driving_cell {args} {
    incr ::skipped
}
set ::clock_tree_built 1
read_sdc $::env(FFN_SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
if {$skipped == 0} {
    error "the SDC set no driving cell, so the constraints read are not the flow's"
}

read_spef $build/final.spef

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(FFN_OUT)
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
