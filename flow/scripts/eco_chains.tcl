# SCAN CHAIN LISTING OF AN ECO REVISION
# The chains are traced from their scan inputs in the revision's finished database, so that
# the listing follows the order in which the ECO stage joined its new flops. Each flop's clock
# is traced back to its port through buffers, inverters and clock gates, as the top's own chain
# stage names it. The first version named any gated flop's clock "gated", which the scan-shift
# run rejected as a chain that mixes clocks.
read_db $::env(FFN_IN)
set block [ord::get_db_block]

proc clock_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set inputs {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} {
                set input [$inst findITerm A]
            }
            lappend inputs $input
        }
        if {[llength $inputs] != 1 || [lindex $inputs 0] eq "NULL" || [[lindex $inputs 0] getNet] eq "NULL"} {
            error "eco chains: clock net [$net getName] leads to no port"
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set listing [open $::env(FFN_OUT) w]
puts $listing "chain\tposition\tinstance\tinverted\tclock"
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} continue
    set net [[$block findBTerm $bterm] getNet]
    set position 0
    set ends_at ""
    while {1} {
        set next ""
        set work [list $net]
        while {[llength $work] && $next eq ""} {
            set current [lindex $work 0]
            set work [lrange $work 1 end]
            foreach other [$current getBTerms] {
                if {[$other getName] eq "scan_out\[$chain\]"} {
                    set ends_at [$other getName]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                    break
                }
                if {[string match BUF* $master] || [string match HB* $master]} {
                    lappend work [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} break
        puts $listing "$chain\t$position\t[string map {\\ {}} [$next getName]]\t[expr {$position % 2}]\t[clock_port [[$next findITerm CLK] getNet]]"
        incr position
        set net [[$next findITerm QN] getNet]
    }
    if {$position && $ends_at eq ""} {
        error "eco chains: chain $chain does not reach scan_out\[$chain\]"
    }
    if {$position} {
        puts "eco chains: chain $chain, $position flops"
    }
}
close $listing

