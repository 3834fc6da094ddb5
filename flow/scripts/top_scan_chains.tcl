source flow/scripts/load.tcl

set block [ord::get_db_block]
set scan_chain_ports [list clk $clk_scan_chains hclk [list $hclk_scan_chain]]
set dbu [$block getDbUnitsPerMicron]

# Follows a clock net back through clock gates and buffers to its port.
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chain_ports $clock]} {
        error "[$inst getName] is clocked from '$clock', which has no top chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Snakes a set of flops along the strip, in columns that alternate north and south.
proc snake {members eastward} {
    set columns {}
    foreach flop $members {
        dict lappend columns [expr {int(floor([lindex $flop 1] / $::column_width))}] $flop
    }
    set column_order [lsort -integer [dict keys $columns]]
    if {!$eastward} {
        set column_order [lreverse $column_order]
    }
    set order {}
    set northward 1
    foreach column $column_order {
        set members [lsort -real -index 2 [dict get $columns $column]]
        if {!$northward} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set northward [expr {!$northward}]
    }
    return $order
}

# CHAIN ORDER
# The clk flops are split by height into bands of equal count, one per chain. Each chain runs
# east through the south half of its band and back west through the north half, so both of its
# ends lie near the scan pins on the west edge. The hclk chain does the same over its own flops.
set chains {}
foreach {clock ports} $scan_chain_ports {
    set members [lsort -real -index 2 [dict get $flops $clock]]
    set count [llength $members]
    set bands [llength $ports]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        set strip [lrange $members $first $last]
        set middle [expr {[llength $strip] / 2}]
        set order [concat [snake [lrange $strip 0 [expr {$middle - 1}]] 1] \
            [snake [lrange $strip $middle end] 0]]

        # A synchronizer's first stage must not drive scan_out, where the crossing check would
        # see its output leave the synchronizer. The last such flop trades places with the one
        # before it.
        set end [expr {[llength $order] - 1}]
        while {[string match $sync_first_stage [[lindex $order $end 0] getName]]} {
            incr end -1
            if {$end < 0} {
                error "chain on $clock has only synchronizer first stages"
            }
        }
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] \
            [list [lindex $order $end]]]
        lappend chains [list [lindex $ports $band] $clock $order]
    }
}

# STITCHING
# SDFH has only QN, so every flop passes its neighbour the inverse of its own state. The list
# gives, for each flop, whether it holds the inverse of the bit that entered at scan_in.
set tie_nets {}
set listing [open $::env(FFN_BUILD)/scan_chains.txt w]
puts $listing "chain\tposition\tinstance\tinverted\tclock"
foreach entry $chains {
    lassign $entry chain clock order
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        error "scan_in\[$chain\] has no net"
    }
    set position 0
    set length 0.0
    set last_x -1
    foreach flop $order {
        lassign $flop inst x y
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $listing "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t[expr {$position % 2}]\t$clock"
        if {$last_x >= 0} {
            set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
        incr position
    }

    # The RTL ties scan_out low through a buffer, which now takes the last flop's QN.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [$driver findITerm A]
    set tie_net [$buffer_input getNet]
    if {$tie_net ni $tie_nets} {
        lappend tie_nets $tie_net
    }
    $buffer_input disconnect
    $buffer_input connect $previous
    puts [format "scan chain %d on %s: %d flops, %.0f um between flops, %s" $chain $clock $position \
        $length [expr {$position % 2 ? "inverting" : "not inverting"}]]
}
close $listing

# UNUSED TIE CELLS
foreach net $tie_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

write_db $::env(FFN_OUT)
