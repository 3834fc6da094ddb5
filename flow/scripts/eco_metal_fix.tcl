source flow/scripts/top_load_corners.tcl
source flow/scripts/eco_spare_procs.tcl

set start [cell_state]
set spares_used {}

# PARASITICS
# The flow's extraction of the routed change, written by flow/scripts/eco_extract.tcl in a
# session of its own. The placement estimate that the patch stage timed on read up to 38 ps
# more hold at FF than sign-off's extraction on the cell-adding B's register file.
if {![file exists $::env(FFN_ECO_SPEF)]} {
    error "eco: no parasitics at $::env(FFN_ECO_SPEF)"
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FFN_ECO_SPEF)
}

set handle [open $::env(FFN_ECO_TOUCHED)]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set touched $name 1
}
close $handle

global_route -start_incremental

# HOLD
# A series spare added here has no extracted wire, so only spares within 20 um are taken.
set eco_reach [expr {20.0 * $dbu}]
set eco_hold_margin 8
set eco_setup_margin 15
set changed_nets [dict keys $touched]
set touched {}
set hold_cells [repair_hold_spares $changed_nets $eco_hold_margin $eco_setup_margin {HB1xp67 BUFx2} 0]

# SETUP AND HOLD LEFT
lassign [worst_through $changed_nets max] worst_setup worst_endpoint
lassign [worst_through $changed_nets min] worst_hold hold_endpoint

check_cells $start
if {$hold_cells} {
    route_touched eco_${tag}_fix
}

set handle [open $reports/eco_${tag}_fix.txt w]
foreach line [list \
        [format "eco %s: on the extraction, worst setup through the changed nets %+.1f ps at %s" $tag $worst_setup $worst_endpoint] \
        [format "eco %s: on the extraction, worst hold through the changed nets %+.1f ps at %s" $tag $worst_hold $hold_endpoint] \
        "eco $tag: $hold_cells spares in series for hold, [dict size $touched] nets rerouted"] {
    puts $line
    puts $handle $line
}
close $handle

write_db $::env(FFN_OUT)
