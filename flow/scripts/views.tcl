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

# CHECKS TIMED AGAIN
# write_timing_model leaves the SDC's derates out of every arc and times each input from a
# sharp edge. The top derates the slice's delay arcs by its own 5%, but not its setup and hold
# arcs, so against flat timing of the routed top the views read up to 44 ps more setup slack
# into the slices at SS and 13 ps more hold slack at FF. Each input's setup and hold are
# therefore timed again in this session, with the SDC's derates, over its own edge and without
# clock uncertainty, because the top adds its own, and replace the values written.
#
# The delay arcs to the outputs stay as written. Tables timed again over a lumped load read no
# closer to flat timing (an output behind a long wire in the slice reads short at the top in
# either form, since the top drives its own wire from the pin with a clean edge), and below
# 20 fF they were not monotonic, which stopped the top's hold repair at the slices' outputs.
set period [get_property [get_clocks clk] period]
set_clock_uncertainty 0 [get_clocks clk]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
        lappend data_inputs $port
    }
}

# The SDC's input delays hang on a register's clock pin, which OpenSTA can't move, so each
# input's own arrival is subtracted from its checks.
proc input_arrival {port side} {
    set path [lindex [find_timing_paths -path_delay $side -from $port -group_path_count 1] 0]
    if {$path eq ""} {
        return ""
    }
    return [get_property [lindex [get_property $path points] 0] arrival]
}

set input_slews {5 30 60 120}
set checks {}
# A changed edge alone does not always reach the arrivals already found, so every step
# times the slice afresh.
foreach slew $input_slews {
    set_input_transition $slew $data_inputs
    sta::delays_invalid
    foreach port $data_inputs {
        set late [input_arrival $port max]
        set early [input_arrival $port min]
        if {$late eq "" || $early eq ""} {
            continue
        }
        foreach edge {rise fall} {
            set setup [get_property $port slack_max_$edge]
            set hold [get_property $port slack_min_$edge]
            if {abs($setup) > 1e6 || abs($hold) > 1e6} {
                continue
            }
            dict lappend checks [list [get_full_name $port] setup_$edge] [format %.3f [expr {$period - $setup - $late}]]
            dict lappend checks [list [get_full_name $port] hold_$edge] [format %.3f [expr {$early - $hold}]]
        }
    }
}
set_input_transition 0 $data_inputs

# INPUT EDGES
# The view's arcs are timed for input edges up to this limit (ps), and write_timing_model gives
# the pins no slew limit. On the second routed top, inputs at the far end of the nets that
# broadcast to all four slices took edges of up to 1.1 ns, and flat timing read a reset path
# into u_slice3 11.1 ps short behind a 158 ps edge, where the view had passed it. Every data
# input therefore gets this limit, which the top's repair and the sign-off command's electrical
# check both read. The clock pin keeps the clock's own limit.
set input_max_transition 120

# REWRITE
# One pass over the written view. A table is replaced only where its pin was timed above, so
# an untimed pin keeps the value that write_timing_model gave it.
proc table_line {indent values} {
    return "${indent}values(\"[join $values {, }]\");"
}
proc complete {timing pin table axis} {
    set key [list $pin $table]
    return [expr {[dict exists $timing $key] && [llength [dict get $timing $key]] == [llength $axis]}]
}
set handle [open $::env(FFN_OUT)]
set text [read $handle]
close $handle
set limited 0
set replaced 0
set conditioned 0
set lines {}
set pin ""
set direction ""
set open 0
set type ""
set table ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*nom_voltage} $line]} {
        lappend lines $line "" \
            "  lu_table_template(input_slew) \{" \
            "    variable_1 : constrained_pin_transition;" \
            "    index_1(\"[join $input_slews {, }]\");" \
            "  \}"
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
        set pin $name
        set direction ""
        set open 1
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
        set direction ""
    } elseif {$open && [regexp {^(\s*)direction : (input|output);} $line -> indent direction]} {
        set open 0
        lappend lines $line
        if {$direction eq "input" && $pin ne "clk"} {
            lappend lines "${indent}max_transition : $input_max_transition;"
            incr limited
        }
        continue
    } elseif {[regexp {^(\s*)timing_type : (\w+);} $line -> indent type]} {
        # A scan input's checks hold only while scan_en is high, as the scan flop's own mux
        # makes them in flat timing. Unconditional, they timed the top's scan_in ports against
        # the slices' SI in mode func, and sign-off read -6.1 ps at SS on scan_in[13] into
        # u_slice3 on the first top built without the flow's 45 ps margin at the slice pins.
        if {[string match scan_in* $pin] && $type in {setup_rising hold_rising}} {
            lappend lines $line "${indent}when : \"scan_en\";" "${indent}sdf_cond : \"scan_en\";"
            incr conditioned
            continue
        }
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
        set check [expr {$type in {setup_rising recovery_rising} ? "setup" : "hold"}]
        set table ${check}_$edge
        if {[complete $checks $pin $table $input_slews]} {
            lappend lines "${indent}${edge}_constraint(input_slew) \{" "  ${indent}index_1(\"[join $input_slews {, }]\");"
            continue
        }
        set table ""
    } elseif {[regexp {^(\s*)index_1\(} $line] && $table ne ""} {
        continue
    } elseif {[regexp {^(\s*)values\(} $line -> indent] && $table ne ""} {
        set line [table_line $indent [dict get $checks [list $pin $table]]]
        set table ""
        incr replaced
    }
    lappend lines $line
}
if {$limited == 0 || $replaced == 0 || $conditioned == 0} {
    error "views: no input pin limited, no table replaced or no scan check conditioned in $::env(FFN_OUT)"
}
set handle [open $::env(FFN_OUT) w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "views: max_transition $input_max_transition ps on $limited input pins, $replaced tables timed again, $conditioned scan checks on scan_en"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
