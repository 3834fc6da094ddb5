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
set drivers {}
proc set_driving_cell {args} {
    lappend ::drivers $args
}
read_sdc $::env(FFN_SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
if {![llength $drivers]} {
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

# REGISTER CLOCK TREE PATH
# write_timing_model ranks every clock sink, the slices' and the SRAM's clock pins included, by
# its latency plus a macro's own clock tree path, and then writes only the arrival at the pin it
# picked. The slices' pins are reached about 300 ps ahead of the registers, so the view gave the
# slices' pin arrival on both sides. Its values are replaced with the least and the greatest
# arrival at the registers' clock pins, each taken midway between early and late, as the sign-off
# command and the port budgets take it.
# The slices' registers are left out. Apart from the slices' 16 scan chain ends, every port path
# starts or ends at a top register, the port budgets count from the top registers' mean arrival,
# and the slices' views carry their own clock tree path.
proc register_arrivals {clock} {
    set sinks 0
    set waveform [sta::find_clock $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        incr sinks
        foreach edge {rise fall} {
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
                error "[get_full_name $pin] has no $edge arrival of $clock"
            }
            lappend times($edge) [expr {($early + $late) / 2.0 - [sta::time_sta_ui [$waveform time $edge]]}]
        }
    }
    if {$sinks == 0} {
        error "no register is clocked by $clock"
    }
    return [list $sinks [tcl::mathfunc::min {*}$times(rise)] [tcl::mathfunc::max {*}$times(rise)] \
        [tcl::mathfunc::min {*}$times(fall)] [tcl::mathfunc::max {*}$times(fall)]]
}

set clocks {clk hclk}
foreach clock $clocks {
    set at_pin($clock) [register_arrivals $clock]
}

# The same arrivals behind the SDC's driving cells, as the sign-off command times them. The
# hand-off check compares those with the sign-off run.
foreach driver $drivers {
    set_driving_cell {*}$driver
}
foreach clock $clocks {
    set at_driver($clock) [register_arrivals $clock]
}

set handle [open $out]
set text [read $handle]
close $handle
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$out is not in ps"
}
set lines {}
set pin ""
set replaced 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    }
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*cell_(rise|fall)\(} $line -> edge
    if {$pin in $clocks && [regexp {^(min|max)_clock_tree_path$} $type -> side]
        && [regexp {^(\s*)values\(} $line -> indent]} {
        set column [dict get {min,rise 1 max,rise 2 min,fall 3 max,fall 4} $side,$edge]
        set line [format {%svalues("%.5f");} $indent [lindex $at_pin($pin) $column]]
        incr replaced
    }
    lappend lines $line
}
if {$replaced != 4 * [llength $clocks]} {
    error "$out: $replaced clock tree path values replaced, not [expr {4 * [llength $clocks]}]"
}
set handle [open $out w]
puts -nonewline $handle [join $lines "\n"]
close $handle

# REGISTER ARRIVALS
set handle [open $folder/${level}_$corner.clock_path.txt w]
puts $handle "clock\tsinks\tat\tmin_rise_ps\tmax_rise_ps\tmin_fall_ps\tmax_fall_ps"
foreach clock $clocks {
    foreach {at arrivals} [list pin $at_pin($clock) driver $at_driver($clock)] {
        puts $handle [format "%s\t%d\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $clock {*}[linsert $arrivals 1 $at]]
    }
    puts [format "%s clock tree path %.1f / %.1f ps over %d registers" $clock {*}[lrange $at_pin($clock) 1 2] [lindex $at_pin($clock) 0]]
}
close $handle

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
