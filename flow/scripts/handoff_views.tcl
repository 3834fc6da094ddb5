source $::env(FFN_CONFIG)
set_thread_count $::env(FFN_THREADS)

set level $::env(FFN_LEVEL)
set view $::env(FFN_VIEW)
set out $::env(FFN_OUT)

# LIBRARIES
# A Liberty view is written in a session that holds its corner alone, as the slice's are. The
# constraints are read at SS and FF together, as the flow reads them from the clock tree on, so
# that the mean clock arrival of the port budgets is taken over both corners.
if {$view eq "constraints"} {
    set corners {SS FF}
    define_corners {*}$corners
} else {
    set corners [list $::env(FFN_CORNER)]
}
foreach corner $corners {
    foreach lib $::env(FFN_LIBS) {
        set path [string map [list _SS_ _${corner}_ _SS.lib _${corner}.lib] $lib]
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $path
        } else {
            read_liberty $path
        }
    }
}
read_db $::env(FFN_IN)

# The parasitics come first, because the port budgets are placed against the registers' mean
# clock arrival, which read_sdc measures.
foreach corner $corners {
    if {[llength $corners] > 1} {
        read_spef -corner $corner $::env(FFN_SPEF)
    } else {
        read_spef $::env(FFN_SPEF)
    }
}
set ::clock_tree_built 1

# FLATTENED CONSTRAINTS
if {$view eq "constraints"} {
    read_sdc $::env(FFN_SDC)
    write_sdc -no_timestamp -digits 3 $out
    exit
}

# CONSTRAINTS WITHOUT THE INPUT DRIVER
# write_timing_model would count the driving cell of every input into its arcs, so the view is
# written with set_driving_cell skipped, as for the slice. The level above times its own drivers.
rename set_driving_cell set_driving_cell_skipped
set skipped 0
proc set_driving_cell {args} {
    incr ::skipped
}
read_sdc $::env(FFN_SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
if {$skipped == 0} {
    error "the SDC set no driving cell, so the constraints read are not the flow's"
}

# TIMING VIEW
set corner $::env(FFN_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $out

# CLOCK LATENCY
# The network latency from each clock pin to its sinks, which are the top's registers, the
# SRAM and the slices' clock pins, as the timing run measures it.
set folder [file dirname $out]
set latency $folder/${level}_$corner.latency.rpt
file delete $latency
foreach clock {clk hclk} {
    report_clock_latency -clock $clock >> $latency
}
if {$corner ne "SS"} {
    exit
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $folder/$level.lef

# NORTH PIN ORDER
# Pins whose shape touches the die's top edge, from west to east by the centre of the shape.
set block [ord::get_db_block]
set top_edge [[$block getDieArea] yMax]
set units [$block getDefUnits]
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] != $top_edge} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            lappend pins [list [$bterm getName] $x [[$box getTechLayer] getName]]
        }
    }
}
if {![llength $pins]} {
    error "no pin touches the north edge of $level"
}
set handle [open $folder/${level}.north_pins.txt w]
puts $handle "pin\tx_um\tlayer"
foreach pin [lsort -real -index 1 $pins] {
    lassign $pin name x layer
    puts $handle [format "%s\t%.3f\t%s" $name $x $layer]
}
close $handle
puts "[llength $pins] north pins"
