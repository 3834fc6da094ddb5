# LEAVES AND GATES
# A leaf is a clock net that drives register clock pins. Pins and cells are kept as timer
# objects, because escaped instance names do not survive a round trip through Tcl lists.
# Arrivals are read at SS on placement parasitics, the latest of the corners.
proc clock_leaves {} {
    set leaves {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[get_full_name [get_property $pin clocks]] ne $::clock_balance_clock} continue
        dict lappend leaves [get_nets -of_objects $pin] $pin
    }
    return $leaves
}

proc leaf_driver {net} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

proc driver_input {cell} {
    foreach name {CLK A} {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
        if {[llength $pin] == 1} {
            return $pin
        }
    }
    return ""
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Halves a set of pins along its longer side until each part holds at most size pins.
proc split_pins {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set points {}
    foreach pin $pins {
        lappend points [list $pin {*}[pin_location $pin]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set middle [expr {[llength $points] / 2}]
    return [concat [split_pins [lmap point [lrange $points 0 [expr {$middle - 1}]] {lindex $point 0}] $size] \
        [split_pins [lmap point [lrange $points $middle end] {lindex $point 0}] $size]]
}

proc centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# insert_buffer stops on a location that puts the buffer outside the core.
proc inside_core {point} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $point x y
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 3.0), [$core xMax] / double($dbu) - 3.0)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 3.0), [$core yMax] / double($dbu) - 3.0)}]
    return [list $x $y]
}

# Puts count buffers in a chain ahead of one clock pin.
proc delay_pin {pin count cell prefix} {
    global clock_delay_count
    for {set i 0} {$i < $count} {incr i} {
        incr clock_delay_count
        insert_buffer -buffer_cell $cell -load_pins $pin -location [inside_core [pin_location $pin]] \
            -buffer_name ${prefix}_$clock_delay_count -net_name ${prefix}_net_$clock_delay_count
    }
}

# LEAF SPLIT
# The tree builder leaves nets of up to 150 sinks unclustered, so that its leaves of 15
# registers spanned up to 56 um and their clock pins saw over 100 ps of slew at SS. Each such
# leaf is split into parts of at most clock_leaf_size registers, each behind a buffer at its
# centre.
set clock_delay_count 0
set split_leaves 0
dict for {net pins} [clock_leaves] {
    if {[worst_slew $pins] <= $clock_leaf_slew} continue
    foreach part [split_pins $pins $clock_leaf_size] {
        incr clock_delay_count
        insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $part -location [inside_core [centre $part]] \
            -buffer_name clock_leaf_$clock_delay_count -net_name clock_leaf_net_$clock_delay_count
    }
    incr split_leaves
}

# MACRO CLOCK PINS
# The macro tree drives its SRAMs in pairs along the bank columns, and the far pin of a pair
# saw up to 190 ps of slew at SS. Each SRAM whose clock pins see more than clock_leaf_slew gets
# a buffer of its own beside them.
set split_macros 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    set nets {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $nets {
        if {[worst_slew $pins] <= $clock_leaf_slew} continue
        incr clock_delay_count
        insert_buffer -buffer_cell $clock_macro_buffer -load_pins $pins -location [inside_core [centre $pins]] \
            -buffer_name clock_macro_$clock_delay_count -net_name clock_macro_net_$clock_delay_count
        incr split_macros
    }
}
estimate_parasitics -placement
puts "split $split_leaves clock leaves, buffered $split_macros macros"

# GATE BALANCE
# The tree builder taps the clock gates at arrivals up to 180 ps apart, so the gated groups'
# registers were clocked up to 160 ps apart. Each gate whose registers arrive early gets a
# chain of buffers ahead of its clock pin, sized from the measured delay of one buffer.
set leaves [clock_leaves]
set means [lsort -real [lmap {net pins} $leaves {mean_arrival $pins}]]
set target [lindex $means [expr {int(([llength $means] - 1) * $clock_target_quantile)}]]
puts [format "clock target %.1f ps, leaf means %.1f to %.1f ps" $target [lindex $means 0] [lindex $means end]]

proc leaf_gate {net} {
    set cell [leaf_driver $net]
    while {$cell ne "" && ![string match ICG* [get_property $cell ref_name]]} {
        set input [driver_input $cell]
        if {$input eq ""} {
            return ""
        }
        set cell [leaf_driver [get_nets -of_objects $input]]
    }
    return $cell
}

proc gate_groups {leaves} {
    set groups {}
    dict for {net pins} $leaves {
        set gate [leaf_gate $net]
        if {$gate ne ""} {
            dict lappend groups $gate {*}$pins
        }
    }
    return $groups
}

set probe ""
dict for {gate pins} [gate_groups $leaves] {
    set mean [mean_arrival $pins]
    if {$probe eq "" || $mean < $earliest} {
        set probe $gate
        set earliest $mean
    }
}
set before [mean_arrival [dict get [gate_groups $leaves] $probe]]
delay_pin [driver_input $probe] 1 $clock_delay_buffer clock_delay
estimate_parasitics -placement
set buffer_delay [expr {[mean_arrival [dict get [gate_groups [clock_leaves]] $probe]] - $before}]
puts [format "clock delay buffer %s: %.1f ps" $clock_delay_buffer $buffer_delay]

# A gate is delayed by what its latest leaf lacks, so that no leaf behind it passes the target.
set latest {}
dict for {net pins} [clock_leaves] {
    set gate [leaf_gate $net]
    if {$gate eq ""} continue
    set mean [mean_arrival $pins]
    if {![dict exists $latest $gate] || $mean > [dict get $latest $gate]} {
        dict set latest $gate $mean
    }
}
dict for {gate mean} $latest {
    set count [expr {int(floor(($target - $mean) / $buffer_delay))}]
    if {$count > 0} {
        delay_pin [driver_input $gate] $count $clock_delay_buffer clock_delay
    }
}
estimate_parasitics -placement

# LEAF BALANCE
# Leaves that still arrive early, on the ungated tree or inside a gated one, get their own
# chain ahead of their driver.
dict for {net pins} [clock_leaves] {
    set deficit [expr {$target - [mean_arrival $pins]}]
    set count [expr {round($deficit / $buffer_delay)}]
    set driver [leaf_driver $net]
    if {$deficit > $clock_leaf_tolerance && $count > 0 && $driver ne ""} {
        delay_pin [driver_input $driver] $count $clock_delay_buffer clock_delay
    }
}
estimate_parasitics -placement

# PORT REGISTERS
# The registers on port paths must lie within the specification's port skew of their own mean,
# and the quantile target leaves the latest tenth of them late. Their leaves are balanced again
# as a group, towards the latest port leaf.
if {[info exists clock_port_tolerance]} {
    set port_registers {}
    foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
        dict set port_registers [get_full_name $cell] 1
    }
    set port_leaves {}
    dict for {net pins} [clock_leaves] {
        foreach pin $pins {
            if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
                dict set port_leaves $net $pins
                break
            }
        }
    }
    set port_means [lsort -real [lmap {net pins} $port_leaves {mean_arrival $pins}]]
    set port_target [lindex $port_means end]
    set port_delays 0
    dict for {net pins} $port_leaves {
        set deficit [expr {$port_target - [mean_arrival $pins]}]
        set count [expr {round($deficit / $buffer_delay)}]
        set driver [leaf_driver $net]
        if {$deficit > $clock_port_tolerance && $count > 0 && $driver ne ""} {
            delay_pin [driver_input $driver] $count $clock_delay_buffer clock_delay
            incr port_delays $count
        }
    }
    estimate_parasitics -placement
    puts [format "port leaves: %d of %d, means %.1f to %.1f ps, %d buffers added" \
        [dict size $port_leaves] [dict size [clock_leaves]] [lindex $port_means 0] $port_target $port_delays]
}

set means [lsort -real [lmap {net pins} [clock_leaves] {mean_arrival $pins}]]
puts [format "balanced clock leaves: means %.1f to %.1f ps, %d buffers added" [lindex $means 0] \
    [lindex $means end] $clock_delay_count]
