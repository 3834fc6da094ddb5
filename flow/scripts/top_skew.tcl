source $::env(FFN_LOAD)

# CAPTURE CLOCK DELAY
# The last setup misses of the repaired top are register paths that sizing alone cannot mend,
# and that the routed repair only moves about: it routes every signal net again, which shifted
# one path in u_activation by 20 ps (scale_b[6] to product_b[1][27], a 72 um net; +15.4 ps on
# the parasitics before, -5.1 ps in sign-off after). On sign-off's parasitics of the repaired
# database, each register whose D pin has less than skew_target ps of setup slack at SS gets a
# buffer on its own clock pin, so that it captures later, where its other checks allow it: the
# buffer's delay, taken as skew_delay_ss at SS and skew_delay_ff at FF (a BUFx2 with one clock
# pin as load; measured below on each inserted buffer), must leave at least skew_hold_keep ps of
# hold slack on its D and SI pins at each corner, with the test ports free, and at least
# skew_setup_keep ps of setup slack on the paths that it launches. Nothing else is
# touched, and only the changed nets are routed again, so that every other wire stays as sign-off
# read it.
set skew_target 10
set skew_hold_keep 5
if {[info exists ::env(FFN_SKEW_HOLD_KEEP)]} {
    set skew_hold_keep $::env(FFN_SKEW_HOLD_KEEP)
}
set skew_setup_keep 20
set skew_cell BUFx2_ASAP7_75t_L
set skew_delay_ss 25
set skew_delay_ff 12

read_spef -corner slow $::env(FFN_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(FFN_SPEF_DIR)/FF.spef
report_corners skew_start

proc pin_of {cell name} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

# Worst hold slack (ps) into the pins at one corner, or "" where none is timed.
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

# Fillers come out, so that each buffer finds room beside its register.
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
global_route -start_incremental
set touched {}

# HOLD CELL SIZES
# A register fed from an input port through a chain of HB4xp67 hold cells may have too little
# hold slack at FF for a capture delay: on the first top with spares, wgt_data[239] reached
# u_weight_load/wld_data[239] through three of them (346 ps at SS) and missed setup by 20.3 ps
# with 15.1 ps of hold at FF. Each HB4xp67 on such a path, from the register back, becomes the
# narrower HB2xp67 in place while setup is under the target, as long as hold at FF stays above
# skew_hold_keep. Its nets are routed again and the fill closes the gap.
set hold_cell_from HB4xp67
set hold_cell_to HB2xp67
set swaps 0
set swap_paths {}
foreach path [find_timing_paths -path_delay max -slack_max $skew_target -group_path_count 200 \
        -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    set start [get_property $path startpoint]
    set cells {}
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $point_pin]]]} continue
        set cell [get_cells -of_objects $point_pin]
        if {[string match ${hold_cell_from}_* [get_property $cell ref_name]]} {
            lappend cells $cell
        }
    }
    lappend swap_paths [list [get_full_name $pin] [get_full_name $start] $cells]
}
free_test_ports
foreach entry $swap_paths {
    lassign $entry pin_name start_name cells
    if {[llength $cells] < 2 || [llength [get_ports -quiet $start_name]] == 0} continue
    set pin [get_pins $pin_name]
    set register [get_cells -of_objects $pin]
    set cell_pins [list [pin_of $register D] [pin_of $register SI]]
    foreach cell [lreverse $cells] {
        set setup [get_property $pin slack_max]
        if {$setup >= $skew_target} break
        set inst [sta::sta_to_db_inst $cell]
        set from_master [$inst getMaster]
        set to_master [$db findMaster [string map [list $hold_cell_from $hold_cell_to] [$from_master getName]]]
        $inst swapMaster $to_master
        set hold_ff [worst_min $cell_pins fast]
        if {$hold_ff eq "" || $hold_ff < $skew_hold_keep} {
            $inst swapMaster $from_master
            puts [format "skew: %s on %s would leave %s ps of hold at FF; kept" [$inst getName] $pin_name $hold_ff]
            break
        }
        incr swaps
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
        puts [format "skew: %s on %s from %s is now %s, setup %+.1f ps, hold %+.1f ps at FF" [$inst getName] \
            $pin_name $start_name [$to_master getName] [get_property $pin slack_max] $hold_ff]
    }
}
hold_test_ports
puts "skew: $swaps hold cells made smaller"

# The candidates: register D pins under the target at SS.
set candidates {}
foreach path [find_timing_paths -path_delay max -slack_max $skew_target -group_path_count 200 \
        -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} {
        puts "skew: [get_full_name $pin] is not a register input, left"
        continue
    }
    if {[get_property $pin lib_pin_name] ne "D"} continue
    dict set candidates [get_full_name $cell] [list $cell [get_property $path slack]]
}
puts "skew: [dict size $candidates] registers under $skew_target ps of setup slack"

# Hold slack is read with the test ports free, so that scan shift paths into SI count.
free_test_ports
set chosen {}
dict for {name entry} $candidates {
    lassign $entry cell slack
    set need [expr {$skew_target - $slack}]
    if {$need > $skew_delay_ss} {
        puts [format "skew: %s needs %.1f ps, more than one buffer gives; left" $name $need]
        continue
    }
    set pins [list [pin_of $cell D] [pin_of $cell SI]]
    set hold_ss [worst_min $pins slow]
    set hold_ff [worst_min $pins fast]
    set launch [get_property [pin_of $cell QN] slack_max]
    if {$hold_ss eq "" || $hold_ff eq "" || $hold_ss - $skew_delay_ss < $skew_hold_keep ||
            $hold_ff - $skew_delay_ff < $skew_hold_keep} {
        puts "skew: $name has $hold_ss ps of hold slack at SS and $hold_ff ps at FF; left"
        continue
    }
    if {$launch - $skew_delay_ss < $skew_setup_keep} {
        puts [format "skew: %s launches paths with %.1f ps of setup slack; left" $name $launch]
        continue
    }
    puts [format "skew: %s setup %+.1f ps, hold %+.1f ps at SS and %+.1f ps at FF, launch setup %+.1f ps: delayed" \
        $name $slack $hold_ss $hold_ff $launch]
    lappend chosen $cell
}
hold_test_ports
if {![llength $chosen] && !$swaps} {
    puts "skew: nothing to delay"
}

# INSERTION
# Every cell but the new buffers is locked through legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}
set count 0
foreach cell $chosen {
    set clk [pin_of $cell CLK]
    set net [get_nets -of_objects $clk]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set name [get_full_name $cell]
    incr count
    insert_buffer -buffer_cell $skew_cell -net $net -load_pins $clk \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clock_skew_$count -net_name clknet_skew_$count
    # insert_buffer may prefix the names with the register's module, so the buffer is found as
    # the new driver of the register's clock pin.
    set buffer NULL
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $skew_cell} {
        error "skew: no buffer made for $name"
    }
    puts "skew: [$buffer getName] drives the clock pin of $name"
    foreach iterm [$buffer getITerms] {
        set bnet [$iterm getNet]
        if {$bnet ne "NULL" && [$bnet getSigType] ni {POWER GROUND}} {
            $bnet setSigType CLOCK
            dict set touched [$bnet getName] $bnet
        }
    }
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
puts "skew: $count buffers, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $reports/congestion_skew.rpt

# Each inserted buffer's delay at SS on the placement estimate of its new nets.
foreach cell $chosen {
    set clk [pin_of $cell CLK]
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clk] -filter "direction == output"]]
    set in [pin_of $buffer A]
    set out [pin_of $buffer Y]
    puts [format "skew: %s behind %s, %.1f ps at SS, setup now %+.1f ps" [get_full_name $cell] \
        [get_full_name $buffer] [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}] \
        [get_property [pin_of $cell D] slack_max]]
}
# The hold estimate is checked on the result: a register left under 0 ps stops the stage.
free_test_ports
foreach cell $chosen {
    set pins [list [pin_of $cell D] [pin_of $cell SI]]
    set hold_ss [worst_min $pins slow]
    set hold_ff [worst_min $pins fast]
    puts [format "skew: %s hold now %+.1f ps at SS, %+.1f ps at FF" [get_full_name $cell] $hold_ss $hold_ff]
    if {$hold_ss < 0 || $hold_ff < 0} {
        error "skew: [get_full_name $cell] misses hold after its delay"
    }
}
hold_test_ports

# DETAILED ROUTE
# Incremental: the nets that kept their wires are not routed again.
detailed_route -output_drc $reports/skew_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "skew: unrouted nets remain"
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
