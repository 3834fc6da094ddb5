# HOLD ESTIMATES
# Every endpoint's worst hold slack at SS and FF on the placement estimate, on the global-route
# estimate and on sign-off's extraction of the routed database, with the scan enable free as in
# the flow's repair (scripts/hold_gap.py compares them).
source $::env(FFN_LOAD)
set out $::env(FFN_GAP_OUT)
file mkdir $out
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}

proc dump {tag} {
    foreach scene {slow fast} {
        report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
            -format end -digits 2 > $::out/$tag.$scene.txt
    }
}

estimate_parasitics -placement
dump placement

# The layer adjustments of each level's global route stage.
if {$::env(FFN_LEVEL) eq "ffn_slice"} {
    set_global_routing_layer_adjustment M2-M6 0.25
    set_global_routing_layer_adjustment M3 0.15
    set_global_routing_layer_adjustment M5 0.10
} else {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing
dump global_route

read_spef -corner slow $::env(FFN_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(FFN_SPEF_DIR)/FF.spef
dump signoff
