# SCAN ORDER ON THE CLOCK LEAVES
# The chains are stitched by location after placement (flow/scripts/scan_chains.tcl), before
# the clock tree exists, so neighbouring flops often sit on different leaves or gate copies
# and a hop from an early leaf into a later one needs hold delay. Once the tree is built and
# balanced, each chain is stitched again over the same flops and the same scan pins:
#
# * The flops are grouped by leaf, the net that drives their clock pins (a gate copy's output
#   is a leaf of its own). Within a leaf the flops keep their order by location, so hops within
#   a leaf see no skew but the leaf wire's.
# * The leaves are taken in the order of their flops' mean position in the location order and
#   cut into windows of at least scan_window_flops flops. Within a window the leaves go from
#   the latest mean clock arrival to the earliest, so that every hop between two leaves of a
#   window launches no earlier than it captures.
# * The hop from the earliest leaf of a window into the latest of the next can't be arranged
#   so; hold repair delays it. A lockup latch there would take the area of two hold cells
#   (DLLx1 against HB4xp67) for the one or two that such a hop needs, so none is used.
#
# A chain whose flops are not all on leaves of clock_balance_clock (the top's hclk chain) keeps
# its order. The chain listing is written again. Arrivals are the SS ones on placement
# parasitics that flow/scripts/clock_balance.tcl balances with; it must be sourced first.
proc scan_chain_flops {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]

    # Past a port buffer, if there is one.
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A" &&
            [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set start $net
    set flops {}
    set seen {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                if {$next ne ""} {
                    error "scan chain $chain: net [$net getName] drives two scan inputs"
                }
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        if {[dict exists $seen [$next getName]]} {
            error "scan chain $chain: loop at [$next getName]"
        }
        dict set seen [$next getName] 1
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return [list $start $flops $net]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc hop_length {flops} {
    set length 0.0
    set last ""
    foreach inst $flops {
        set point [inst_point $inst]
        if {$last ne ""} {
            set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
    }
    return $length
}

# Counts the hops between leaves, and those among them whose capture leaf arrives later than
# the launch leaf by more than a picosecond.
proc leaf_hops {flops leaf_of arrival_of} {
    set between 0
    set later 0
    set last ""
    foreach inst $flops {
        set leaf [dict get $leaf_of $inst]
        if {$last ne "" && $leaf ne $last} {
            incr between
            if {[dict get $arrival_of $leaf] > [dict get $arrival_of $last] + 1.0} {
                incr later
            }
        }
        set last $leaf
    }
    return [list $between $later]
}

# chains lists each chain's scan port index and, at the top, its clock port, which the listing
# then carries as a fifth column.
proc order_scan_chains {chains window_flops listing_path} {
    set block [ord::get_db_block]

    # Leaves of the balanced clock and their mean arrival.
    set leaf_of {}
    set arrival_of {}
    dict for {net pins} [clock_leaves] {
        set leaf [get_full_name $net]
        dict set arrival_of $leaf [mean_arrival $pins]
        foreach pin $pins {
            dict set leaf_of [[sta::sta_to_db_pin $pin] getInst] $leaf
        }
    }

    set clocked [expr {[lindex $chains 0 1] ne ""}]
    set listing [open $listing_path w]
    puts $listing "chain\tposition\tinstance\tinverted[expr {$clocked ? "\tclock" : ""}]"
    set totals {0 0 0 0 0.0 0.0}
    foreach entry $chains {
        lassign $entry chain clock
        lassign [scan_chain_flops $block $chain] first_net flops last_net
        if {![llength $flops]} {
            error "scan chain $chain: no flop behind scan_in\[$chain\]"
        }
        set on_leaves 1
        foreach inst $flops {
            if {![dict exists $leaf_of $inst]} {
                set on_leaves 0
                break
            }
        }
        set order $flops
        if {$on_leaves} {
            # Leaves in the order of their flops' mean position.
            set members {}
            set position 0
            foreach inst $flops {
                dict lappend members [dict get $leaf_of $inst] [list $position $inst]
                incr position
            }
            set leaves {}
            dict for {leaf entries} $members {
                set sum 0.0
                foreach entry $entries {
                    set sum [expr {$sum + [lindex $entry 0]}]
                }
                lappend leaves [list $leaf [expr {$sum / [llength $entries]}] [dict get $arrival_of $leaf]]
            }
            set leaves [lsort -real -index 1 $leaves]

            # Windows of whole leaves, each from its latest leaf to its earliest. Within a leaf
            # the flops go by nearest neighbour from the one nearest the previous flop.
            set order {}
            set window {}
            set window_size 0
            set here [inst_point [lindex $flops 0]]
            foreach leaf $leaves {
                lappend window $leaf
                incr window_size [llength [dict get $members [lindex $leaf 0]]]
                if {$window_size >= $window_flops || $leaf eq [lindex $leaves end]} {
                    foreach member [lsort -real -decreasing -index 2 $window] {
                        set left [lmap entry [dict get $members [lindex $member 0]] {
                            list [lindex $entry 1] {*}[inst_point [lindex $entry 1]]
                        }]
                        while {[llength $left]} {
                            set nearest 0
                            set best Inf
                            set index 0
                            foreach item $left {
                                set distance [expr {abs([lindex $item 1] - [lindex $here 0]) + abs([lindex $item 2] - [lindex $here 1])}]
                                if {$distance < $best} {
                                    set best $distance
                                    set nearest $index
                                }
                                incr index
                            }
                            set item [lindex $left $nearest]
                            lappend order [lindex $item 0]
                            set here [lrange $item 1 2]
                            set left [lreplace $left $nearest $nearest]
                        }
                    }
                    set window {}
                    set window_size 0
                }
            }
            # A synchronizer's first stage must not drive scan_out (sync_first_stage, at the
            # top): the last flop that isn't one goes to the end, as in the location order.
            if {[info exists ::sync_first_stage]} {
                set end [expr {[llength $order] - 1}]
                while {$end >= 0 && [string match $::sync_first_stage [[lindex $order $end] getName]]} {
                    incr end -1
                }
                if {$end < 0} {
                    error "scan chain $chain has only synchronizer first stages"
                }
                set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] \
                    [list [lindex $order $end]]]
            }
            if {[llength $order] != [llength $flops]} {
                error "scan chain $chain: [llength $order] flops ordered of [llength $flops]"
            }
            lassign [leaf_hops $flops $leaf_of $arrival_of] between_before later_before
            lassign [leaf_hops $order $leaf_of $arrival_of] between_after later_after
            set length_before [hop_length $flops]
            set length_after [hop_length $order]
            puts [format "scan order chain %d: %d flops on %d leaves; hops between leaves %d (%d into a later leaf) before, %d (%d) after; %.0f um of hops before, %.0f um after" \
                $chain [llength $flops] [llength $leaves] $between_before $later_before $between_after $later_after \
                $length_before $length_after]
            set totals [lmap total $totals value [list $between_before $later_before $between_after $later_after $length_before $length_after] {
                expr {$total + $value}
            }]

            # Stitching: each SI takes the previous flop's QN, the first the scan_in net (past
            # its port buffer), and the scan_out buffer takes the last flop's QN.
            set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
            set driver ""
            foreach iterm [$out_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
                    [[$driver findITerm A] getNet] ne $last_net} {
                error "scan_out\[$chain\] is not driven by a buffer on the chain's last flop"
            }
            set previous $first_net
            foreach inst $order {
                set scan_input [$inst findITerm SI]
                $scan_input disconnect
                $scan_input connect $previous
                set previous [[$inst findITerm QN] getNet]
            }
            set buffer_input [$driver findITerm A]
            $buffer_input disconnect
            $buffer_input connect $previous
        } else {
            puts [format "scan order chain %d: %d flops, not all on leaves of %s, order kept" \
                $chain [llength $flops] $::clock_balance_clock]
        }
        set position 0
        foreach inst $order {
            puts $listing "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t[expr {$position % 2}][expr {$clocked ? "\t$clock" : ""}]"
            incr position
        }
    }
    close $listing
    puts [format "scan order: hops between leaves %d (%d into a later leaf) before, %d (%d) after; %.0f um of hops before, %.0f um after" \
        {*}$totals]
}
