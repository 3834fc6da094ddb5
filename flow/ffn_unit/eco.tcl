# ECO REPAIR
# Margins of the repair on the routed database, against the sign-off command's parasitics. With 5 ps
# each, the third routed top ended at hold +2.1 ps at FF in sign-off, and flat timing with the four
# slices, on the flow's extraction, read -2.9 ps at FF (res_ready into u_result_stage/token_done)
# and setup -3.9 ps at SS (drn_ready into u_slice3). The make rule runs the repair where sign-off
# reads less than 10 ps of setup or hold slack.
# On the fourth routed top the repair ended at +10.4 ps setup at SS and +10.1 ps hold at FF on
# those parasitics, and sign-off read -2.5 ps (res_data[276]) and +2.8 ps on the database routed
# again after it: the detailed route of every signal net costs up to 13 ps of setup, so setup
# gets 20 ps.
set eco_setup_margin 20
set eco_hold_margin 10
set eco_slew_margin 0
set eco_slew_limit 320
set eco_split_buffer BUFx12_ASAP7_75t_R

# ENABLE INPUTS AND INPUT HOLD CELLS
# Hold repair keeps off every net between an input and the clock gate enables that it reaches,
# and puts the hold cells on the paths from inputs and slice outputs that reach registers through
# nets of one load first, as at the tree and global-route stages (flow/scripts/top_load_corners.tcl).
rename repair_hold repair_hold_anywhere
proc repair_hold {margin args} {
    set nets [enable_input_nets]
    if {[llength $nets]} {
        set_dont_touch $nets
    }
    repair_input_hold $margin
    repair_hold_anywhere $margin {*}$args
    if {[llength $nets]} {
        unset_dont_touch $nets
    }
}

# DETAILED ROUTE
# On the second routed top the repair's incremental detailed route stopped in its third pass on
# DRT-1231 (a pin without an access point) at an untouched flop, and the physical ECO stage met
# the same error twice on the first routed top. That stage routes every signal net again over
# its guides, which the base's own detailed route does without the error, and the repair does
# the same: before the detailed route, each signal net other than a clock net loses its wires
# and keeps its guides.
rename detailed_route detailed_route_over_wires
proc detailed_route {args} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "eco: wires of $count signal nets removed for the detailed router"
    detailed_route_over_wires {*}$args
}

# SETUP REPAIR
# On the third routed top, setup repair's rebuffering stopped the stage with RSZ-0074 (a tree
# that it could not build from the incremental global routes, on u_weight_load/_0558_). The
# misses left there were 6.9 ps and smaller, so setup is repaired by sizing, threshold swaps and
# pin swaps alone, without new buffers or cloned gates. On the fourth routed top the same error
# came from a buffer removal (u_result_stage/place11576, "found route to 1 pins, expected 22"),
# so buffers are not removed either.
rename repair_timing repair_timing_every_move
proc repair_timing {args} {
    if {"-setup" in $args} {
        lappend args -skip_buffering -skip_gate_cloning -skip_buffer_removal
    }
    repair_timing_every_move {*}$args
}

# PORT REGISTER CLOCKS
# On sign-off's SS parasitics of the fourth routed top, the registers on port paths spread from
# -39 to +63 ps around their mean: the late ones sat behind clkbuf_leaf_98_clk, a BUFx8 whose
# net runs 37 um through the crowded rows under the predictor SRAM and took 90.1 ps. Before the
# repair, each buffer on the clock path of a port register more than clock_port_late ps after
# the mean, whose own delay is over clock_stage_slow ps (a BUFx8 leaf takes 30 to 35 ps), is
# sized up to BUFx16f. Where no stage on the path is that slow, the balance step's delay chain
# ahead of the register, which the tree stage sized on the placement estimate, has its BUFx2
# nearest the register sized up to clock_delay_fast. The spread is measured again after each round. The repair
# that follows sees the new arrivals, and the nets of every changed cell are routed again.
set clock_port_late 35
set clock_stage_slow 45
set clock_delay_fast BUFx8_ASAP7_75t_L

proc port_clock_arrivals {} {
    set arrivals {}
    foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
        if {![string match SDFH* [get_property $cell ref_name]]} continue
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
        dict set arrivals [get_full_name $pin] [list $pin [get_property $pin arrival_max_rise]]
    }
    return $arrivals
}

proc port_clock_spread {arrivals} {
    set values [lmap {name entry} $arrivals {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
}

proc balance_port_clocks {} {
    set sized {}
    for {set round 0} {$round < 4} {incr round} {
        set arrivals [port_clock_arrivals]
        lassign [port_clock_spread $arrivals] mean low high
        puts [format "port clocks, round %d: mean %.1f ps at SS, registers from %+.1f to %+.1f ps" $round $mean $low $high]
        set changed 0
        set round_changed {}
        dict for {name entry} $arrivals {
            lassign $entry pin arrival
            if {$arrival - $mean <= $::clock_port_late} continue
            # Walk the clock path back from the register through buffers and gates.
            set net [get_nets -of_objects $pin]
            set delay_buffer ""
            set path_changed 0
            set tree_buffers 0
            while {1} {
                set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {[llength $driver] != 1} break
                set cell [get_cells -of_objects $driver]
                set master [get_property $cell ref_name]
                set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A"]
                if {![llength $input]} {
                    set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
                }
                if {[llength $input] != 1} break
                set delay [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
                set name_cell [get_full_name $cell]
                if {[dict exists $round_changed $name_cell]} {
                    set path_changed 1
                }
                if {[string match clkbuf_* $name_cell] || [string match clock_leaf_* $name_cell]} {
                    incr tree_buffers
                }
                if {[string match BUFx8* $master] || [string match BUFx12_* $master]} {
                    if {$delay > $::clock_stage_slow && ![dict exists $sized $name_cell]} {
                        set inst [sta::sta_to_db_inst $cell]
                        $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
                        # The repair locks every cell placed before it, and a locked BUFx16f stayed
                        # on the cells beside it (DPL-0033), so this one is left free to move.
                        if {[info exists ::locked]} {
                            set ::locked [lsearch -all -inline -not -exact $::locked $inst]
                        }
                        dict set sized $name_cell [format "sized up to BUFx16f from %s, %.1f ps" $master $delay]
                        dict set round_changed $name_cell 1
                        incr changed
                        incr path_changed
                    }
                }
                if {$delay_buffer eq "" && $tree_buffers < 2 && [string match clock_delay_* $name_cell] &&
                        [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] == 1} {
                    set delay_buffer $cell
                }
                set net [get_nets -of_objects $input]
            }
            # Where no stage was slow and nothing on the path changed in this round, the balance
            # step's delay chain ahead of the register's gate or leaf (below the second tree
            # buffer, so never the root's chain) loses its buffer nearest the register.
            # The buffer nearest the register is passed by: its loads move to its input net, and it
            # stays in place with its output unconnected. (Taking it out, by remove_buffers or by the database,
            # left the detailed router stopping on DRT-0106 at a hold buffer made afterwards.)
            if {!$path_changed && $delay_buffer ne "" && $arrival - $mean > $::clock_port_late} {
                set buffer_name [get_full_name $delay_buffer]
                set inst [sta::sta_to_db_inst $delay_buffer]
                set in_net [[$inst findITerm A] getNet]
                set out_net [[$inst findITerm Y] getNet]
                foreach iterm [$out_net getITerms] {
                    if {[$iterm getInst] ne $inst} {
                        $iterm disconnect
                        $iterm connect $in_net
                    }
                }
                # Its output is left unconnected, since the detailed router stops on a driven net
                # that no guide reaches (DRT-0222).
                [$inst findITerm Y] disconnect
                dict set sized $buffer_name "passed by"
                dict set round_changed $buffer_name 1
                incr changed
            }
        }
        if {!$changed} break
    }
    dict for {cell text} $sized {
        puts "port clocks: $cell: $text"
    }
}

# The clock balance above runs as the incremental global route starts, before the repair.
# (A full global route ahead of it, tried against RSZ-0074 before that error was traced to
# buffer removal, left guides that the detailed router stopped on with DRT-0106.)
rename global_route global_route_alone
proc global_route {args} {
    if {"-start_incremental" in $args} {
        balance_port_clocks
    }
    global_route_alone {*}$args
}

# RESIZED CELLS
# The repair locks every cell placed before it, so that legalization moves only what it adds.
# With the slice launch margin, setup repair sized 27 cells up on the fourth routed top; locked,
# they stayed where they were and overlapped their neighbours (DPL-0033 at the check after fill,
# and 8 shorts on M1 that the detailed router could not clear). Each cell whose master changed is
# left free before legalization, so that it alone moves.
rename detailed_placement detailed_placement_locked
proc detailed_placement {args} {
    set freed 0
    foreach inst $::locked {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $::cells $name] &&
                [lindex [dict get $::cells $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
            incr freed
        }
    }
    puts "eco: $freed resized cells left free for legalization"
    detailed_placement_locked {*}$args
}
