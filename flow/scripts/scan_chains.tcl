source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set flops [lsort -real -index 1 $flops]
set flop_count [llength $flops]
puts "scan chains: $flop_count flops in $chain_count chains"

# CHAIN ORDER
# Each chain takes a strip of the core with an equal share of the flops. It runs south through
# the strip's west half and back north through its east half, so that both ends lie near the
# scan pins on the north edge. Within a half the flops go in bands of eight rows, alternately
# west to east and east to west.
set band_height 2.16
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set order {}
    foreach half [list [lrange $strip 0 [expr {$middle - 1}]] [lrange $strip $middle end]] \
            direction {south north} {
        set bands {}
        foreach flop $half {
            dict lappend bands [expr {int(floor([lindex $flop 2] / $band_height))}] $flop
        }
        set band_order [lsort -integer [dict keys $bands]]
        if {$direction eq "south"} {
            set band_order [lreverse $band_order]
        }
        set eastward 1
        foreach band $band_order {
            set members [lsort -real -index 1 [dict get $bands $band]]
            if {!$eastward} {
                set members [lreverse $members]
            }
            lappend order {*}$members
            set eastward [expr {!$eastward}]
        }
    }
    lappend chains $order
}

# STITCHING
# SDFH has only QN, so every flop passes its neighbour the inverse of its own state. The list
# gives, for each flop, whether it holds the inverse of the bit that entered at scan_in.
set tie_nets {}
set listing [open $::env(FFN_BUILD)/scan_chains.txt w]
puts $listing "chain\tposition\tinstance\tinverted"
set chain 0
foreach order $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    set length 0.0
    set last_x -1
    foreach flop $order {
        lassign $flop inst x y
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $listing "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t[expr {$position % 2}]"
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
    puts [format "scan chain %d: %d flops, %.0f um between flops, %s" $chain $position $length \
        [expr {$position % 2 ? "inverting" : "not inverting"}]]
    incr chain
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
