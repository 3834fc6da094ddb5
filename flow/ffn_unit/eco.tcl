# ECO REPAIR
# Margins of the repair on the routed database, against the sign-off command's parasitics. With 5 ps
# each, the third routed top ended at hold +2.1 ps at FF in sign-off, and flat timing with the four
# slices, on the flow's extraction, read -2.9 ps at FF (res_ready into u_result_stage/token_done)
# and setup -3.9 ps at SS (drn_ready into u_slice3). The make rule's gate uses the same 10 ps.
set eco_setup_margin 10
set eco_hold_margin 10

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
# pin swaps alone, without new buffers or cloned gates.
rename repair_timing repair_timing_every_move
proc repair_timing {args} {
    if {"-setup" in $args} {
        lappend args -skip_buffering -skip_gate_cloning
    }
    repair_timing_every_move {*}$args
}
