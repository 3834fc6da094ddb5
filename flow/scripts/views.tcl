source $::env(FFN_CONFIG)
set_thread_count $::env(FFN_THREADS)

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

# INPUT EDGES
# The view is written without an input driver, so its arcs hold for a sharp edge at each input
# pin, and write_timing_model gives the pins no slew limit. On the second routed top, inputs at
# the far end of the nets that broadcast to all four slices took edges of up to 1.1 ns, and flat
# timing read a reset path into u_slice3 11.1 ps short behind a 158 ps edge, where the view had
# passed it. Every data input therefore gets this limit (ps), which the top's repair and the
# sign-off command's electrical check both read. The clock pin keeps the clock's own limit.
set input_max_transition 120
set handle [open $::env(FFN_OUT)]
set text [read $handle]
close $handle
set limited 0
set lines {}
set pin ""
foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
        if {$pin ne "clk"} {
            lappend lines "${indent}max_transition : $input_max_transition;"
            incr limited
        }
        set pin ""
    } elseif {[regexp {direction :} $line]} {
        set pin ""
    }
}
if {$limited == 0} {
    error "no input pin found in $::env(FFN_OUT) to limit"
}
set handle [open $::env(FFN_OUT) w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "views: max_transition $input_max_transition ps on $limited input pins"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
