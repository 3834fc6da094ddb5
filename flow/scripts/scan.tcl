source flow/scripts/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same name. SE goes to
# scan_en. SI is looped to the flop's own QN until the chains are stitched, which keeps the
# placement free of a tie net to every flop.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $plain -> drive flavour]} continue
    set scan [$db findMaster "[dict get $scan_swaps $drive]$flavour"]
    if {$scan eq "NULL"} {
        error "no scan flop for $plain"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan $name]
    foreach pin {D CLK QN} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$flop findITerm SE] connect $scan_enable
    if {[dict get $nets QN] eq "NULL"} {
        error "$name drives nothing"
    }
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped"

global_connect
write_db $::env(FFN_OUT)
