source $::env(FFN_LOAD)

# SLICE INPUTS
# The top's registers that feed the slices sit in the strip above them, and a net that reaches
# all four slices runs up to 350 um to u_slice3. A repeater chain of its own for a far slice pin
# costs more in the wire between its repeaters than its cells save, so the far pins are met
# from the launch side: the stage clocks the launching registers earlier instead.
#
# On sign-off's parasitics, with the test ports held:
# - Each slice data input whose edge at SS is over inputs_slew_limit ps gets a repeater halfway
#   between its net's driver and the pin, which drives the pin alone.
# - Each register that launches a path into a slice input with less than inputs_setup_target ps
#   of setup slack at SS is clocked earlier: its clock pin moves up its own clock path, past
#   one buffer at a time, until its paths reach the target or the next step breaks a rule. A
#   step must leave inputs_setup_keep ps of setup slack on the register's D pin and
#   inputs_hold_keep ps of hold slack on its output at SS and FF, and keep a register on a port
#   path within inputs_port_keep ps of the mean arrival of the port registers at SS, where the
#   sign-off command allows 50 ps.
# Only the changed nets are routed again.
set inputs_slew_limit 112
set inputs_slew_cell BUFx12f_ASAP7_75t_L
set inputs_setup_target 15
set inputs_setup_keep 20
set inputs_hold_keep 10
set inputs_port_keep 40

read_spef -corner slow $::env(FFN_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(FFN_SPEF_DIR)/FF.spef
report_corners inputs_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_point {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_of {cell name} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

# PORT REGISTERS
set port_arrivals {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set clock_pin [pin_of $cell CLK]
    if {[get_full_name [get_property $clock_pin clocks]] ne "clk"} continue
    dict set port_arrivals [get_full_name $cell] [get_property $clock_pin arrival_max_rise]
}
set arrivals [dict values $port_arrivals]
set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "inputs: %d port registers, mean %.1f ps at SS, %.1f to %.1f ps" [llength $arrivals] $port_mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# CANDIDATES
set slew_pins {}
set launch {}
set slice_inputs [get_pins -of_objects [get_cells -filter "ref_name == ffn_slice" *] -filter "direction == input"]
foreach pin $slice_inputs {
    set name [get_full_name $pin]
    set lib_pin [get_property $pin lib_pin_name]
    if {$lib_pin in {clk scan_en test_mode} || [string match scan_in* $lib_pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $inputs_slew_limit} {
        puts [format "inputs: %s, edge %.1f ps at SS: repeater" $name $slew]
        lappend slew_pins $name
    }
    set path [lindex [find_timing_paths -path_delay max -to $pin -scenes slow -group_path_count 1] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$slack >= $inputs_setup_target} continue
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {![llength $start] || ![string match SDFH* [get_property $start ref_name]]} {
        puts [format "inputs: %s, setup %+.1f ps at SS, starts at no register; left" $name $slack]
        continue
    }
    set need [expr {$inputs_setup_target - $slack}]
    set register [get_full_name $start]
    if {![dict exists $launch $register] || [dict get $launch $register] < $need} {
        dict set launch $register $need
    }
    puts [format "inputs: %s, setup %+.1f ps at SS from %s" $name $slack $register]
}

# CAPTURE CLOCKS
# The capture clock stages delay a register by one buffer at most (flow/scripts/top_skew.tcl),
# and leave one that needs more, such as a register whose paths already run on low-threshold
# cells from a register behind a clock gate copy. Each register whose D pin is still
# under zero gets one cell on its own clock pin, the slowest of capture_trials that leaves
# capture_hold_keep ps of hold at SS and FF and capture_launch_keep ps of setup on the paths
# that it launches, since a part of the shortfall is all that one cell can give. The first
# screen takes a BUFx2 as in the capture clock stage.
set capture_cell BUFx2_ASAP7_75t_L
set capture_trials {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set capture_delay_ss 25
set capture_delay_ff 12
set capture_hold_keep 5
set capture_launch_keep 20

proc worst_min {pins scene} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -to $pins -scenes $scene -group_path_count 10] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set capture {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || ![string match SDFH* [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ne "D"} continue
    set name [get_full_name $cell]
    set slack [get_property $path slack]
    free_test_ports
    set pins [list [pin_of $cell D] [pin_of $cell SI]]
    set hold_ss [worst_min $pins slow]
    set hold_ff [worst_min $pins fast]
    hold_test_ports
    set launch_slack [get_property [pin_of $cell QN] slack_max]
    if {$hold_ss eq "" || $hold_ff eq "" || $hold_ss - $capture_delay_ss < $capture_hold_keep ||
            $hold_ff - $capture_delay_ff < $capture_hold_keep || $launch_slack - $capture_delay_ss < $capture_launch_keep} {
        puts [format "inputs: %s setup %+.1f ps at SS, hold %s ps at SS and %s ps at FF, launch setup %+.1f ps; no capture delay" \
            $name $slack $hold_ss $hold_ff $launch_slack]
        continue
    }
    puts [format "inputs: %s setup %+.1f ps, hold %+.1f ps at SS and %+.1f ps at FF, launch setup %+.1f ps: capture delay" \
        $name $slack $hold_ss $hold_ff $launch_slack]
    lappend capture $name
}

# REPEATERS
remove_fillers
global_route -start_incremental
set touched {}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}

proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] $net
    }
}

set count 0
foreach name $slew_pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        puts "inputs: $name has no single driver; left"
        continue
    }
    lassign [pin_point $driver] dx dy
    lassign [pin_point $pin] px py
    incr count
    insert_buffer -buffer_cell $inputs_slew_cell -net $net -load_pins $pin \
        -location [list [expr {($dx + $px) / 2.0}] [expr {($dy + $py) / 2.0}]] \
        -buffer_name slice_input_$count -net_name slice_input_net_$count
    set iterm [sta::sta_to_db_pin $pin]
    set buffer NULL
    foreach net_iterm [[$iterm getNet] getITerms] {
        if {[$net_iterm isOutputSignal]} {
            set buffer [$net_iterm getInst]
        }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $inputs_slew_cell} {
        error "inputs: no repeater made for $name"
    }
    foreach bterm [$buffer getITerms] {
        touch [$bterm getNet]
    }
    puts [format "inputs: %s drives %s from (%.1f, %.1f) um" [$buffer getName] $name \
        [expr {($dx + $px) / 2.0}] [expr {($dy + $py) / 2.0}]]
}

set delayed 0
foreach name $capture {
    set cell [get_cells $name]
    set clock_pin [pin_of $cell CLK]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    incr delayed
    insert_buffer -buffer_cell $capture_cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_capture_$delayed -net_name clknet_capture_$delayed
    set buffer NULL
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $capture_cell} {
        error "inputs: no capture buffer made for $name"
    }
    foreach bterm [$buffer getITerms] {
        set bnet [$bterm getNet]
        if {$bnet ne "NULL" && [$bnet getSigType] ni {POWER GROUND}} {
            $bnet setSigType CLOCK
            touch $bnet
        }
    }
    # The slowest cell that leaves the register's hold and launch paths their margins.
    foreach master $capture_trials {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        free_test_ports
        set pins [list [pin_of $cell D] [pin_of $cell SI]]
        set hold [expr {min([worst_min $pins slow], [worst_min $pins fast])}]
        hold_test_ports
        set launch_slack [get_property [pin_of $cell QN] slack_max]
        set setup [get_property [pin_of $cell D] slack_max]
        if {$hold >= $capture_hold_keep && $launch_slack >= $capture_launch_keep} break
    }
    puts [format "inputs: %s behind %s (%s), setup now %+.1f ps at SS, hold %+.1f ps, launch setup %+.1f ps" \
        $name [$buffer getName] $master $setup $hold $launch_slack]
}

# LAUNCH CLOCKS
# Each step moves the clock pin past one more buffer, and the checks are timed again on the
# moved pin, at SS and FF and with the test ports free for hold, so that scan paths count. A
# register behind a clock gate copy moves with the copy, whose clock pin then moves, and every
# register of the copy is held to the rules. The first step that fails a rule is taken back and
# ends the walk. A register whose capture delay above left its D pin under zero has its
# launching register added here.
foreach name $capture {
    set path [lindex [find_timing_paths -path_delay max -to [pin_of [get_cells $name] D] -scenes slow -group_path_count 1] 0]
    set slack [get_property $path slack]
    if {$slack >= 0} continue
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {![llength $start] || ![string match SDFH* [get_property $start ref_name]]} continue
    set register [get_full_name $start]
    set need [expr {-$slack}]
    if {![dict exists $launch $register] || [dict get $launch $register] < $need} {
        dict set launch $register $need
    }
    puts [format "inputs: %s, setup %+.1f ps at SS after its capture delay, from %s" $name $slack $register]
}

proc launch_figures {cells target} {
    set arrival 1e9
    set setup_d 1e9
    foreach cell $cells {
        set arrival [expr {min($arrival, [get_property [pin_of $cell CLK] arrival_max_rise])}]
        set setup_d [expr {min($setup_d, [get_property [pin_of $cell D] slack_max])}]
    }
    set setup_q [get_property [pin_of $target QN] slack_max]
    free_test_ports
    set hold_q 1e9
    foreach scene {slow fast} {
        foreach cell $cells {
            set path [lindex [find_timing_paths -path_delay min -through [pin_of $cell QN] -scenes $scene -group_path_count 1] 0]
            if {$path ne ""} {
                set hold_q [expr {min($hold_q, [get_property $path slack])}]
            }
        }
    }
    hold_test_ports
    return [list $arrival $setup_d $setup_q $hold_q]
}

proc move_clock {clock_pin net} {
    set old_net [get_nets -of_objects $clock_pin]
    disconnect_pin $old_net $clock_pin
    connect_pin $net $clock_pin
}

set moved 0
dict for {register need} $launch {
    set target [get_cells $register]
    set clock_pin [pin_of $target CLK]
    set cells [list $target]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set gate [get_cells -of_objects $driver]
        set clock_pin [pin_of $gate CLK]
        set cells {}
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[string match SDFH* [get_property $cell ref_name]]} {
                lappend cells $cell
            }
        }
    }
    set floor -1e9
    foreach cell $cells {
        if {[dict exists $port_arrivals [get_full_name $cell]]} {
            set floor [expr {$port_mean - $inputs_port_keep}]
        }
    }
    set home [get_nets -of_objects $clock_pin]
    lassign [launch_figures $cells $target] arrival setup_d setup_q hold_q
    set before [format "arrival %.1f ps, D setup %+.1f, QN setup %+.1f, QN hold %+.1f ps" $arrival $setup_d $setup_q $hold_q]
    set best $home
    set best_figures ""
    set net $home
    while {$setup_q < $inputs_setup_target} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set driver_cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $driver_cell ref_name]]} break
        set net [get_nets -of_objects [pin_of $driver_cell A]]
        move_clock $clock_pin $net
        lassign [launch_figures $cells $target] arrival setup_d setup_q hold_q
        if {$setup_d < $inputs_setup_keep || $hold_q < $inputs_hold_keep || $arrival < $floor} {
            puts [format "inputs: %s from %s: arrival %.1f ps (floor %.1f), D setup %+.1f, QN hold %+.1f ps; not taken" \
                [get_full_name $clock_pin] [get_full_name $net] $arrival $floor $setup_d $hold_q]
            move_clock $clock_pin $best
            break
        }
        set best $net
        set best_figures [format "arrival %.1f ps, D setup %+.1f, QN setup %+.1f, QN hold %+.1f ps" $arrival $setup_d $setup_q $hold_q]
    }
    if {$best eq $home} {
        puts "inputs: $register needs $need ps more setup ($before); not moved"
        continue
    }
    foreach db_net [list [$block findNet [get_full_name $home]] [$block findNet [get_full_name $best]]] {
        touch $db_net
    }
    incr moved
    puts "inputs: [get_full_name $clock_pin] ([llength $cells] registers) clocked from [get_full_name $best] for $register; before $before; after $best_figures"
}

detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "inputs: $count repeaters, $delayed capture delays, $moved registers clocked earlier, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $reports/congestion_inputs.rpt

# DETAILED ROUTE
# Incremental: the nets that kept their wires are not routed again.
detailed_route -output_drc $reports/inputs_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "inputs: unrouted nets remain"
}

# FILL
set fill_cells {}
foreach flavour {L R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $::env(FFN_OUT)
