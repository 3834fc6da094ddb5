set ::clock_tree_built 0
source flow/scripts/top_load_corners.tcl

set block [ord::get_db_block]

# Nets of a clock tree that reach no clock gate on the way from the port.
proc ungated_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[ungated_nets [$output getNet]]
            }
        }
    }
    return $nets
}

# SRAM CLOCK
# The predictor SRAM is taken off clk here and tapped from the register tree
# once it is built, so that the tree builder does not put it on the slices'
# macro tree.
set sram [lindex [get_cells -filter "ref_name == $sram_master" *] 0]
set sram_clock_pin [[sta::sta_to_db_inst $sram] findITerm clk]
set sram_root_net [$sram_clock_pin getNet]
$sram_clock_pin disconnect

# CLOCK TREE
# The slices' Liberty views carry their insertion delay as clock tree path
# arcs, which the tree builder balances against the top's registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(FFN_SDC)
estimate_parasitics -placement

report_corners cts_tree

# SRAM TAP
# The tap is the ungated register-tree net near the SRAM whose own arrival at
# SS is closest to the SRAM's target, some way ahead of the registers that
# feed it.
set feeder_sum 0.0
set feeder_count 0
foreach cell [get_fanin -flat -to [get_pins -of_objects $sram -filter "direction == input"] \
        -startpoints_only -only_cells] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
        set feeder_sum [expr {$feeder_sum + [clock_arrival $cell]}]
        incr feeder_count
    }
}
set feeder_mean [expr {$feeder_sum / $feeder_count}]
set target [expr {$feeder_mean - $sram_clock_lead}]
lassign [[$sram_clock_pin getInst] getLocation] sram_x sram_y
set best ""
set best_cost 1e9
foreach net [lrange [ungated_nets [[$block findBTerm clk] getNet]] 1 end] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $sram_x) + abs($y - $sram_y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > $sram_tap_reach} continue
    set arrival [clock_arrival [get_cells [$driver getName]]]
    set cost [expr {abs($arrival - $target)}]
    if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
        set best_distance $distance
    }
}
if {$best eq "" || $best_cost > $sram_tap_tolerance} {
    puts [format "sram tap: none within %.0f ps of %.1f ps, left on the clock root" \
        $sram_tap_tolerance $target]
    $sram_clock_pin connect [[$block findBTerm clk] getNet]
} else {
    puts [format "sram tap: %s, %.1f ps at %.0f um, target %.1f ps (%d feeders, mean %.1f ps)" \
        [$best getName] $best_arrival $best_distance $target $feeder_count $feeder_mean]
    $sram_clock_pin connect $best
}
estimate_parasitics -placement
report_corners cts_tapped
source flow/scripts/clock_balance.tcl

# SLICE CLOCK PINS
# The tree builder clocked the top's registers about 115 ps after the slices' own registers,
# which follow each slice's clock pin by the insertion delay of its view. Each slice pin gets a
# strong buffer, since the pin's load is the slice's whole clock root, and a chain ahead of it
# that brings the slice's registers to the mean of the balanced top registers.
set handle [open [lsearch -inline $::env(FFN_LIBS) *ffn_slice_SS.lib]]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $handle] -> slice_insertion
close $handle
set top_mean [mean_arrival [concat {*}[dict values [clock_leaves]]]]
foreach slice [get_cells -filter "ref_name == ffn_slice" *] {
    set pin [get_pins -of_objects $slice -filter "lib_pin_name == clk"]
    if {$top_mean - [get_property $pin arrival_max_rise] - $slice_insertion <= $buffer_delay / 2} {
        puts [format "%s: no delay on the clock pin" [get_full_name $slice]]
        continue
    }
    delay_pin $pin 1 $clock_macro_buffer clock_delay
    set chain_end [driver_input [leaf_driver [get_nets -of_objects $pin]]]
    estimate_parasitics -placement
    set count 0
    while {$top_mean - [get_property $pin arrival_max_rise] - $slice_insertion > $buffer_delay / 2 && $count < 20} {
        delay_pin $chain_end 1 $clock_delay_buffer clock_delay
        estimate_parasitics -placement
        incr count
    }
    puts [format "%s: %d delay buffers on the clock pin, registers at %.1f ps against %.1f ps" \
        [get_full_name $slice] $count [expr {[get_property $pin arrival_max_rise] + $slice_insertion}] $top_mean]
}

# The port budgets count from the registers' mean arrival, which the SDC reads when it is
# loaded, so it is read again on the balanced tree.
estimate_parasitics -placement
read_sdc $::env(FFN_SDC)
report_corners cts_unrepaired

# ELECTRICAL REPAIR
# Every port gets a buffer at its pin. buffer_ports skips ports under case
# analysis, so the test ports are freed for it.
foreach port $buffered_test_ports {
    unset_case_analysis [get_ports $port]
}
buffer_ports -inputs -outputs
read_sdc $::env(FFN_SDC)
estimate_parasitics -placement
free_test_ports
repair_design
hold_test_ports
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD AT BOTH CORNERS
# Hold is repaired with the scan enable free, so that the shift paths from QN
# to SI are timed alongside the functional ones.
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin
# The stock cap of 20% new buffers stopped hold repair with RSZ-0060.
free_test_ports
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
hold_test_ports

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement

# REPORTS
report_clock_latency -clock clk > $reports/cts_latency.rpt
report_slice_balance cts
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 1 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/cts_hold_paths.rpt
report_corners cts

global_connect
write_db $::env(FFN_OUT)
