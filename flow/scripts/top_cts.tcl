set ::clock_tree_built 0
source flow/scripts/top_load_corners.tcl
source $::env(FFN_CLOCK_CONFIG)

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

# SLICE CLOCK PINS
# The slices are taken off clk as well. The tree builder would otherwise balance the top's
# registers to each slice's pin plus its insertion delay, and with its delay buffers the first
# routed top clocked its registers about 950 ps after the port. The slices get a spine of their
# own once the top's tree is balanced.
set slice_clock_pins {}
foreach slice [get_cells -filter "ref_name == ffn_slice" *] {
    set iterm [[sta::sta_to_db_inst $slice] findITerm clk]
    $iterm disconnect
    lappend slice_clock_pins $iterm
}

source flow/scripts/clock_gates.tcl

# GATE COPY SPAN
# The gate split clusters each gate's registers by count. Copies whose registers lie far apart are
# cut again here, before the tree is built, so that the tree builder clusters every copy.
source flow/scripts/top_clock_repair.tcl
set clock_delay_count 0
split_long_leaves $clock_leaf_span
detailed_placement

# CLOCK TREE
# Only the two port nets get a tree, so each gate copy drives its registers directly. The tree
# builder puts the gate copies on a tree of their own, as it does macros, and clusters them by
# the macro settings (see clock.tcl).
clock_tree_synthesis -clk_nets {clk hclk} -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $clock_gate_leaf_size \
    -macro_clustering_max_diameter $clock_gate_leaf_diameter \
    -repair_clock_nets

# CLOCK ROOT
# A strong buffer under the west pin drives both the tree and the slices' spine, so that the
# two part there and share no more than the port.
set dbu [$block getDbUnitsPerMicron]
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 1.0}]
set root_y [expr {([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2.0 / $dbu}]
set tree_root_pins [get_pins -of_objects [get_nets clk] -filter "direction == input"]
insert_buffer -buffer_cell $clock_root_buffer -load_pins $tree_root_pins \
    -location [list $root_x $root_y] -buffer_name clock_root_buffer -net_name clock_root
set clock_root_net [$block findNet [get_full_name [get_nets -of_objects [lindex $tree_root_pins 0]]]]
if {[llength $tree_root_pins] != 1} {
    error "the tree has [llength $tree_root_pins] roots on clk, and the root delay needs one"
}

set ::clock_tree_built 1
read_sdc $::env(FFN_SDC)
estimate_parasitics -placement

report_corners cts_tree

# LEAF SPAN
# Leaves whose registers lie far apart are cut before the balance step. The copies' names count
# on from 50000, clear of the gate copies' above.
set clock_delay_count 50000
split_long_leaves $clock_leaf_span
estimate_parasitics -placement
report_corners cts_split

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

# SLICE SPINE
# The slice pins lie in a row on the slices' north edge. A chain of strong buffers runs east
# along it from the clock root, one stage above each pin, and each pin hangs on its own stage.
# The nearer slices are then delayed to the last one, and the top's tree and the slices'
# registers are brought to the same arrival, whichever is late getting the delay.
set handle [open [lsearch -inline $::env(FFN_LIBS) *ffn_slice_SS.lib]]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $handle] -> slice_insertion
close $handle

set slice_pins {}
foreach iterm $slice_clock_pins {
    $iterm connect $clock_root_net
    lassign [[$iterm getInst] getLocation] x y
    lappend slice_pins [list $x [get_pins [[$iterm getInst] getName]/clk]]
}
set slice_pins [lmap entry [lsort -integer -index 0 $slice_pins] {lindex $entry 1}]
estimate_parasitics -placement

# A stage also stands midway between two pins, so that the spine's delay is mostly cells, as is
# that of the top's tree, and the two scale alike from SS to FF.
set stages {}
set previous ""
foreach pin $slice_pins {
    lassign [pin_location $pin] x y
    if {$previous ne ""} {
        lappend stages [expr {($previous + $x) / 2.0}]
    }
    lappend stages $x
    set previous $x
}
set stage 0
foreach x $stages {
    set loads {}
    foreach pin $slice_pins {
        if {[lindex [pin_location $pin] 0] >= $x - 1.0} {
            lappend loads $pin
        }
    }
    insert_buffer -buffer_cell $clock_spine_buffer -load_pins $loads \
        -location [list $x [expr {$y + $clock_spine_offset}]] \
        -buffer_name clock_spine_$stage -net_name clock_spine_net_$stage
    incr stage
}

# Each pin gets a strong tap of its own, so that its delay chain sits ahead of the tap and never
# drives the pin.
set slice_taps {}
foreach pin $slice_pins {
    lassign [pin_location $pin] x y
    incr clock_delay_count
    insert_buffer -buffer_cell $clock_spine_buffer -load_pins $pin \
        -location [list $x [expr {$y + $clock_spine_offset}]] \
        -buffer_name clock_tap_$clock_delay_count -net_name clock_tap_net_$clock_delay_count
    lappend slice_taps [driver_input [leaf_driver [get_nets -of_objects $pin]]]
}
estimate_parasitics -placement

# Delay chains are grown one buffer at a time, since the last buffer of a chain drives a long
# wire and its delay differs from the probe's.
proc grow_chain {chain_end pins target limit} {
    set count 0
    while {[mean_arrival $pins] < $target - $::buffer_delay / 2 && $count < $limit} {
        delay_pin $chain_end 1 $::clock_delay_buffer clock_delay
        estimate_parasitics -placement
        incr count
    }
    return $count
}

set spine_latest 0.0
foreach pin $slice_pins {
    set spine_latest [expr {max($spine_latest, [get_property $pin arrival_max_rise])}]
}
foreach pin $slice_pins tap $slice_taps {
    grow_chain $tap [list $pin] $spine_latest 20
}

set top_pins [concat {*}[dict values [clock_leaves]]]
set top_mean [mean_arrival $top_pins]
set slice_mean [expr {[mean_arrival $slice_pins] + $slice_insertion}]
if {$slice_mean > $top_mean} {
    set count [grow_chain [lindex $tree_root_pins 0] $top_pins $slice_mean 30]
} else {
    set count 0
    foreach pin $slice_pins tap $slice_taps {
        incr count [grow_chain $tap [list $pin] [expr {$top_mean - $slice_insertion}] 20]
    }
}
puts [format "slice spine: pins %.1f ps, slice registers %.1f ps, top registers %.1f ps before %d delay buffers on the %s" \
    [mean_arrival $slice_pins] $slice_mean $top_mean $count [expr {$slice_mean > $top_mean ? "tree root" : "slice pins"}]]
foreach pin $slice_pins {
    puts [format "%s: pin %.1f ps, registers %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [expr {[get_property $pin arrival_max_rise] + $slice_insertion}]]
}
puts [format "top registers: mean %.1f ps" [mean_arrival [concat {*}[dict values [clock_leaves]]]]]

# The port budgets count from the registers' mean arrival, which the SDC reads when it is
# loaded, so it is read again on the balanced tree.
estimate_parasitics -placement
read_sdc $::env(FFN_SDC)
report_corners cts_unrepaired

# SCAN ORDER
# The top's chains are stitched again over the balanced leaves (flow/scripts/scan_order.tcl);
# the hclk chain keeps its order.
source flow/scripts/scan_order.tcl
order_scan_chains [concat [lmap chain $clk_scan_chains {list $chain clk}] [list [list $hclk_scan_chain hclk]]] \
    $scan_window_flops $::env(FFN_BUILD)/scan_chains.txt
estimate_parasitics -placement
report_corners cts_ordered

# GATE ENABLES
# The copies of a gate share its enable, which now reaches copies across the whole strip. Left
# to repair, res_ready reached the result stage's far copies through a chain of seven buffers
# and missed setup by 159 ps. Each shared enable gets a tree of its own instead, with a buffer
# at the centre of every group of clock_enable_fanout loads.
proc enable_tree {pins level} {
    global clock_delay_count clock_enable_fanout clock_enable_buffer
    if {[llength $pins] <= $clock_enable_fanout} {
        return
    }
    set inputs {}
    foreach group [split_pins $pins $clock_enable_fanout] {
        incr clock_delay_count
        insert_buffer -buffer_cell $clock_enable_buffer -load_pins $group -location [inside_core [centre $group]] \
            -buffer_name clock_enable_$clock_delay_count -net_name clock_enable_net_$clock_delay_count
        lappend inputs [driver_input [leaf_driver [get_nets -of_objects [lindex $group 0]]]]
    }
    enable_tree $inputs [expr {$level + 1}]
}

set enable_nets {}
foreach pin [get_pins -hierarchical */ENA] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict lappend enable_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
# The placer left each enable's last gate beside the gate it drove before the split, which
# for res_ready lay 100 um east of the pin while the copies span the strip. A combinational
# driver is moved to the centre of the copies first.
set enable_trees 0
dict for {net pins} $enable_nets {
    if {[llength $pins] <= $clock_enable_fanout} continue
    set driver [leaf_driver [get_nets $net]]
    if {$driver ne "" && ![string match {*DF*} [get_property $driver ref_name]] && ![string match ICG* [get_property $driver ref_name]]} {
        set inst [sta::sta_to_db_inst $driver]
        lassign [inside_core [centre $pins]] x y
        $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    }
    enable_tree $pins 0
    incr enable_trees
}
estimate_parasitics -placement
puts "enable trees on $enable_trees gate enables"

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
repair_design -max_wire_length $repair_max_wire_length -slew_margin $repair_slew_margin
hold_test_ports
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD AT BOTH CORNERS
# Hold is repaired with the scan enable free, so that the shift paths from QN
# to SI are timed alongside the functional ones.
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin
# The stock cap of 20% new buffers stopped hold repair with RSZ-0060.
free_test_ports
repair_hold_off_enables $hold_margin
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
