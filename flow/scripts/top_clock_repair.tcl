# CLOCK SLEW REPAIR
# Sign-off limits the slew at every register's clock pin (60 ps at TT), and the placement
# estimate that the tree stage works on reads clock slews well under the routed ones. At global
# route, each net of the clock network whose register, gate or SRAM clock pins see more than the
# limit at SS gets a larger driver where that lowers the slew (see repair_clock_slew).

# Larger drive strengths of each kind, in order. ICG* is on the don't-use list, so the gate
# copies are swapped by the database, as the gate split does.
set clock_driver_ladders {
    {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
}

# Nets of the clock network below a port net, with their driver, the worst slew (ps) at a
# clock pin of a register, clock gate or SRAM among its loads, and its number of loads. Slew at
# a buffer's input is not counted: it changes the delay, which the balance step has measured.
# The walk goes through buffers and clock gates and stops at registers, macros and slices.
proc clock_network_nets {port} {
    set rows {}
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        return {}
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver ""
        set worst 0.0
        set loads 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            if {![$iterm isInputSignal]} continue
            incr loads
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] || [string match ICG* $master] || [string match fake* $master]} {
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[llength $pin] == 1} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        lappend rows [list $net $driver $worst $loads]
    }
    return $rows
}

proc next_size {master} {
    foreach ladder $::clock_driver_ladders {
        set index [lsearch -exact $ladder $master]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
            return [lindex $ladder [expr {$index + 1}]]
        }
    }
    return ""
}

# Worst slew (ps) at the clock pins of registers, gates and SRAMs on a net.
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match ICG* $master] || [string match fake* $master]} {
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] == 1} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return $worst
}

# Upsizes the drivers of clock nets over limit (ps), one size at a time. A larger driver loads
# the net above it, and where a leaf's slew comes from its input edge rather than its own drive,
# a larger driver only slows that edge: on the global-route estimate of a first try, leaves that
# were sized up to BUFx24 read up to 72.8 ps where their BUFx8 had read 42.5 ps (placement
# estimate, at the tree stage). A swap is
# therefore kept only when it lowers the net's worst clock-pin slew and leaves the slew at the
# driver's own input no worse. A swap changes no wire, so the timer's incremental update serves.
# Returns the number of swaps kept.
proc repair_clock_slew {limit {stage ""}} {
    set swaps 0
    set tried 0
    foreach port {clk hclk} {
        foreach row [clock_network_nets $port] {
            lassign $row net driver worst loads
            if {$worst <= $limit || $driver eq ""} continue
            set input ""
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                    set input [get_pins -quiet "[$driver getName]/[[$iterm getMTerm] getName]"]
                }
            }
            while {$worst > $limit} {
                set master [[$driver getMaster] getName]
                set bigger [next_size $master]
                if {$bigger eq ""} break
                set input_before [expr {[llength $input] ? [get_property $input slew_max] : 0.0}]
                $driver swapMaster [[ord::get_db] findMaster $bigger]
                incr tried
                set after [net_worst_slew $net]
                set input_after [expr {[llength $input] ? [get_property $input slew_max] : 0.0}]
                if {$after < $worst - 1.0 && $input_after <= $input_before + 1.0} {
                    set worst $after
                    incr swaps
                } else {
                    $driver swapMaster [[ord::get_db] findMaster $master]
                    break
                }
            }
        }
    }
    set rows {}
    foreach port {clk hclk} {
        lappend rows {*}[clock_network_nets $port]
    }
    set rows [lsort -real -decreasing -index 2 $rows]
    set count 0
    foreach row $rows {
        if {[lindex $row 2] > $limit} {
            incr count
        }
    }
    puts [format "clock slew repair %s: %d of %d swaps kept, %d nets over %.0f ps at SS, worst %.1f ps on %s" \
        $stage $swaps $tried $count $limit [lindex $rows 0 2] [[lindex $rows 0 0] getName]]
    foreach row [lrange $rows 0 9] {
        lassign $row net driver worst loads
        if {$worst <= $limit} break
        puts [format "clock slew repair %s: %s, %s, %.1f ps, %d loads" $stage [$net getName] \
            [[$driver getMaster] getName] $worst $loads]
    }
    return $swaps
}

# LEAF SPAN
# The tree builder's register leaves hold up to 16 registers within its cluster diameter, but some
# lie along one row: on the third routed top, leaves 40 to 55 um long under the predictor SRAM
# read 74 to 85 ps of clock slew at SS on sign-off's parasitics, while the placement estimate
# read 32 ps. Gate copies are clustered by count alone, and some span as far. Each clock net
# whose register clock pins span more than the limit (half perimeter of their box, um) is cut in
# two along its longer side, and the second half gets a copy of the net's driver, on the same
# input nets (clock, and the gate's enable and test enable), at its centre. A copy adds no
# stage, so the balance step that follows sees the same depth. Parts are cut again until each
# is within the limit or holds one register: on a first try that stopped at two, a BUFx8 drove
# two registers 50 um apart and read 69.8 ps at SS on the global routes.
proc sink_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc halve_sinks {iterms} {
    set points {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set middle [expr {[llength $points] / 2}]
    return [list [lmap point [lrange $points 0 [expr {$middle - 1}]] {lindex $point 0}] \
        [lmap point [lrange $points $middle end] {lindex $point 0}]]
}

proc place_driver {inst iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {int($sum_x / [llength $iterms] - [$master getWidth] / 2)}] \
        [expr {int($sum_y / [llength $iterms] - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc split_long_leaves {limit} {
    set block [ord::get_db_block]
    set copies 0
    set pending {}
    foreach port {clk hclk} {
        foreach row [clock_network_nets $port] {
            lassign $row net driver
            if {$driver ne ""} {
                lappend pending $net
            }
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver ""
        set sinks {}
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks $iterm
            } else {
                incr others
            }
        }
        # Only nets that drive registers alone are cut.
        if {$driver eq "" || $others || [llength $sinks] < 2 || [sink_span $sinks] <= $limit} continue
        lassign [halve_sinks $sinks] keep move
        incr ::clock_delay_count
        set name [$driver getName]_span$::clock_delay_count
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set new_net [odb::dbNet_create $block [$net getName]_span$::clock_delay_count]
        $new_net setSigType [$net getSigType]
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $new_net
            }
        }
        foreach sink $move {
            $sink disconnect
            $sink connect $new_net
        }
        place_driver $driver $keep
        place_driver $copy $move
        incr copies
        lappend pending $net $new_net
    }
    puts "leaf span: $copies clock drivers copied, each leaf's registers within [format %.0f $limit] um"
    return $copies
}
