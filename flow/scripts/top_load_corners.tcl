source $::env(FFN_CONFIG)
set_thread_count $::env(FFN_THREADS)

# CORNERS
# From the clock tree on, repair sees SS and FF together. The FF views are the SS list with the
# corner renamed, the slice's own view included. The predictor SRAM has one typical view, which
# serves both corners.
define_corners slow fast
foreach lib $::env(FFN_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_ _SS.lib _FF.lib} $lib]
}

# Every stage after the clock tree times propagated clocks. The clock tree stage clears this
# before it loads the placed design.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}
# SLICE BOUNDARY MARGIN
# Hold inside a slice reads a few ps worse with the four slices than alone, and the slices'
# views read hold into them up to 3.0 ps optimistic at FF against flat timing (make
# boundary-paths). The flow's stages therefore add a small margin to hold at the slices' clock
# pins, as clock uncertainty on those pins. It is the flow's alone: the SDC files, the sign-off
# command and the hand-off views do not carry it. Every read of the SDC sets it again. The pins'
# uncertainty replaces the clock's (30 ps setup, 8 ps hold, in the SDC), so setup keeps the
# clock's own and the hold margin is added to it.
set slice_hold_margin 5
proc slice_boundary_margin {} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == ffn_slice" *] \
        -filter "lib_pin_name == clk"]
    if {[llength $pins]} {
        set_clock_uncertainty -setup 30 $pins
        set_clock_uncertainty -hold [expr {8 + $::slice_hold_margin}] $pins
    }
}
rename read_sdc read_sdc_alone
proc read_sdc {args} {
    read_sdc_alone {*}$args
    slice_boundary_margin
}

read_db $::env(FFN_IN)
read_sdc $::env(FFN_SDC)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(FFN_DONT_USE)
source flow/scripts/hold_repair.tcl
set reports $::env(FFN_BUILD)/reports

# Frees the test ports for repair, which skips nets that case analysis holds.
proc free_test_ports {} {
    foreach port $::flow_free_ports {
        unset_case_analysis [get_ports $port]
    }
}

proc hold_test_ports {} {
    foreach port $::flow_free_ports {
        set_case_analysis 0 [get_ports $port]
    }
}

# Clock arrival at SS at the clock pin of a register, or at a buffer's output.
proc clock_arrival {cell} {
    switch -glob [get_property $cell ref_name] {
        SDFH* { set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] }
        ffn_slice { set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"] }
        default { set pin [get_pins -of_objects $cell -filter "direction == output"] }
    }
    return [get_property [lindex $pin 0] arrival_max_rise]
}

# Clock arrival at each slice's clk pin against the registers of the top that
# launch into the slice or capture from it. The slice's own registers follow
# its pin by the insertion delay of its view.
proc report_slice_balance {stage} {
    set lines {}
    set insertion none
    foreach lib $::env(FFN_LIBS) {
        if {[string match *ffn_slice_SS.lib $lib]} {
            set handle [open $lib]
            regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $handle] -> insertion
            close $handle
        }
    }
    lappend lines [format "slice insertion delay at SS (max_clock_tree_path, rise): %s ps" $insertion]
    lappend lines [format "%-10s %8s %8s %22s %22s" slice "clk pin" "+insert" "launching min/mean/max" "capturing min/mean/max"]
    foreach slice [get_cells -filter "ref_name == ffn_slice" *] {
        set pin_arrival [clock_arrival $slice]
        set inputs [get_pins -of_objects $slice -filter "direction == input && lib_pin_name != clk"]
        set outputs [get_pins -of_objects $slice -filter "direction == output"]
        set columns {}
        foreach cells [list [get_fanin -flat -to $inputs -startpoints_only -only_cells] \
                [get_fanout -flat -from $outputs -endpoints_only -only_cells]] {
            set arrivals {}
            foreach cell $cells {
                if {[string match SDFH* [get_property $cell ref_name]]} {
                    lappend arrivals [clock_arrival $cell]
                }
            }
            if {![llength $arrivals]} {
                lappend columns none
                continue
            }
            set arrivals [lsort -real $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            lappend columns [format "%d at %.0f/%.0f/%.0f" [llength $arrivals] \
                [lindex $arrivals 0] $mean [lindex $arrivals end]]
        }
        lappend lines [format "%-10s %8.1f %8.1f %22s %22s" [get_full_name $slice] $pin_arrival \
            [expr {$insertion eq "none" ? 0 : $pin_arrival + $insertion}] {*}$columns]
    }
    set handle [open $::reports/${stage}_slice_balance.txt w]
    foreach line $lines {
        puts $line
        puts $handle $line
    }
    close $handle
}

proc report_corners {stage} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
            $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
    }
    set area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        incr cells
    }
    lappend lines [format "%s: utilization %.1f%%, top cell area %.0f um2, %d cells" $stage \
        [expr {[rsz::utilization] * 100}] $area $cells]
    set handle [open $::reports/${stage}_summary.txt w]
    foreach line $lines {
        puts $line
        puts $handle $line
    }
    close $handle
}

# ENABLE INPUTS
# An input port whose fan-out reaches a clock gate's enable is captured by registers near the
# mean clock arrival and by gate copies tapped well ahead of them, so it needs hold delay on the
# registers' branches and none on the gates'. While hold is repaired, every net between such an
# input and the gate enables that it reaches is dont_touch, so that hold buffers go on the
# branches off those paths. On a first try at the third routed top, hold repair with a 15 ps
# margin put a 47 ps buffer on wgt_valid's shared net behind its port buffer, and the weight
# loader's gate copies then missed setup by 31.5 ps at global route. Kept off the port's net and
# its buffer's alone, the routed repair of the first hold-recovery build put a BUFx2 behind the
# NAND that wgt_valid feeds, and sign-off read -17.3 ps of setup at SS into the same gate
# copies; with the input hold cells the global-route stage did the same (-19.1 ps).
proc enable_input_nets {} {
    set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
        -filter "lib_pin_name == ENA"]
    set cone {}
    foreach pin [get_fanin -to $enables -flat] {
        dict set cone [get_full_name $pin] 1
    }
    set ports {}
    set nets {}
    foreach start [get_fanin -to $enables -flat -startpoints_only] {
        if {![llength [get_ports -quiet [get_full_name $start]]]} continue
        dict set ports [get_full_name $start] 1
        foreach pin [get_fanout -from $start -flat] {
            if {![dict exists $cone [get_full_name $pin]]} continue
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && $net ne "NULL"} {
                dict set nets [get_full_name $net] $net
            }
        }
    }
    puts "enable inputs: [join [lsort [dict keys $ports]]], [dict size $nets] nets kept from hold repair"
    return [dict values $nets]
}

proc repair_hold_off_enables {margin} {
    set nets [enable_input_nets]
    if {[llength $nets]} {
        set_dont_touch $nets
    }
    repair_input_hold $margin
    repair_hold $margin -max_buffer_percent 60
    if {[llength $nets]} {
        unset_dont_touch $nets
    }
}

# INPUT HOLD CELLS
# The data inputs and the slices' outputs mostly reach registers by paths on which every net has
# one load: a port buffer, splits, a register's enable select, and the register's D pin. An input needs about a
# tenth of the mean clock latency in hold delay there, since sign-off takes the port's reference
# register early and the capturing one late, and it has setup to spare (release 1.0 put up to six
# BUFx2 on each stream input). The nets of such paths, each with a single load up to the last,
# which may reach up to hold_cell_loads D pins, get the hold cells of input_hold_cells in a first
# pass, in which every other signal net is dont_touch. The cell then drives no shared net or logic cone,
# as it did in the trial at the tree stage where HB4xp67 took 153 to 162 ps at SS ahead of
# wgt_addr's cones. Hold repair then runs over the whole design with the stock buffers.
proc register_path_nets {net} {
    set path {}
    while {$net ne "NULL" && [llength $path] < 12} {
        if {[llength $path] && [llength [$net getBTerms]]} break
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads] || [llength $loads] > $::hold_cell_loads} break
        lappend path $net
        set registers 0
        foreach load $loads {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                incr registers
            }
        }
        if {$registers == [llength $loads]} {
            return $path
        }
        if {[llength $loads] != 1} break
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} break
        set next "NULL"
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return {}
}

proc input_register_nets {} {
    set block [ord::get_db_block]
    set found {}
    set inputs 0
    foreach port [all_inputs -no_clocks] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set path [register_path_nets [$bterm getNet]]
        if {[llength $path]} {
            lappend found {*}$path
            incr inputs
        }
    }
    set outputs 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "ffn_slice"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set path [register_path_nets [$iterm getNet]]
            if {[llength $path]} {
                lappend found {*}$path
                incr outputs
            }
        }
    }
    puts "input hold cells: $inputs inputs and $outputs slice outputs reach registers through nets of one load, [llength $found] nets"
    return $found
}

proc repair_input_hold {margin} {
    if {![llength $::input_hold_cells]} {
        return
    }
    set keep {}
    foreach net [input_register_nets] {
        dict set keep [$net getName] 1
    }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[dict exists $keep [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    unset_dont_use $::input_hold_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent 60
    set_dont_use $::input_hold_cells
    foreach net $held {
        $net setDoNotTouch 0
    }
}
