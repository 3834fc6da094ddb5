source flow/scripts/top_load_corners.tcl

# THRESHOLD SWAPS AFTER THE PHYSICAL ECO
# The physical ECO routes only the changed nets, but the detailed router also reroutes some
# neighbours, clock trunks among them. On the fourth routed top, ECO B's routing moved the trunk
# net clkbuf_1_0_0_clk (11.0 to 8.9 fF), which clocked the result stage's gate copy g_entry[1]
# copy14 3.5 ps earlier, and flat timing with the four slices read the base's drn_valid path
# into its enable at -1.0 ps at SS (+0.6 ps on the base, +1.1 ps on A).
#
# This stage reads the revision's routed database with the flow's extraction, and swaps the
# regular-threshold cells of each path under eco_vt_target ps of setup slack at SS to the
# low-threshold cell of the same size and layout. The routing stays as it is, since the two
# flavours have the same outline and pins, and no cell moves. A swap is undone if it leaves hold
# under eco_vt_hold_keep ps through the cell at either corner, with the test ports free. The
# target is the base repair's 20 ps setup margin, which brought that path to +0.6 ps flat.
set eco_vt_target 20
set eco_vt_hold_keep 5
set eco_vt_paths 200
set eco_vt_rounds 3

set build $::env(FFN_BUILD)
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# For a revision, the flow's extraction of the same database, written by
# flow/scripts/eco_extract.tcl in a session of its own, because extraction drops the router's
# patches from the database that this stage writes. For the base, whose stage comes after a
# sign-off timing run of the same database (FFN_SPEF_DIR), sign-off's own parasitics, a file a
# corner.
if {[info exists ::env(FFN_SPEF_DIR)]} {
    foreach {corner file} {slow SS fast FF} {
        if {![file exists $::env(FFN_SPEF_DIR)/$file.spef]} {
            error "eco_vt: no parasitics at $::env(FFN_SPEF_DIR)/$file.spef"
        }
        read_spef -corner $corner $::env(FFN_SPEF_DIR)/$file.spef
    }
} else {
    if {![file exists $::env(FFN_ECO_SPEF)]} {
        error "eco_vt: no parasitics at $::env(FFN_ECO_SPEF)"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(FFN_ECO_SPEF)
    }
}

proc worst {side scene} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "eco_vt: no $side path timed at $scene"
    }
    return [get_property [lindex $paths 0] slack]
}

free_test_ports
set hold_before [list [worst min slow] [worst min fast]]
hold_test_ports
set setup_before [worst max slow]
puts [format "eco_vt: before, setup %+.1f ps at SS, hold %+.1f ps at SS and %+.1f ps at FF" \
    $setup_before {*}$hold_before]

# A data cell that may be swapped: a regular-threshold standard cell off the clock network,
# neither a register nor a clock gate, nor dont_touch, with a low-threshold twin.
proc twin {inst} {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $master] || [string match SDF* $master] || [string match ICG* $master] ||
            [string match DFF* $master] || [$inst isDoNotTouch]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return NULL
        }
    }
    return [$::db findMaster [string range $master 0 end-1]L]
}

# BUFFERED SLICE OUTPUTS
# The base's slice output stage (flow/scripts/top_slice_outputs.tcl) buffers slice pins that sit
# behind a long wire in the slice. The buffer still sees the slow edge at the end of that wire,
# which the slice's view does not give, so the views read these paths short by an amount that
# no stage of the flow measures: on the build of commit d8e7f32, flat timing read the path from
# u_slice0/drn_valid 32 ps slower than the views at its buffer's output. Round 0 therefore swaps
# every regular-threshold cell on the worst paths through each such buffer, whatever their
# slack, with the same hold rule.
set output_buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *slice_output_* $name] && ![string match *slice_output_repeater_* $name]} {
        lappend output_buffers $name
    }
}
puts "eco_vt: [llength $output_buffers] slice output buffers"

set swapped {}
set undone 0
for {set round 0} {$round <= $eco_vt_rounds} {incr round} {
    if {$round == 0} {
        if {![llength $output_buffers]} continue
        set through [get_pins [lmap name $output_buffers {string cat $name /A}]]
        set paths [find_timing_paths -path_delay max -scenes slow -through $through \
            -group_path_count $eco_vt_paths -endpoint_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -path_delay max -scenes slow -slack_max $eco_vt_target \
            -group_path_count $eco_vt_paths -endpoint_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} break
    set round_swaps {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
            set low [twin $inst]
            if {$low eq "NULL"} continue
            dict set swapped [$inst getName] [[$inst getMaster] getName]
            $inst swapMaster $low
            lappend round_swaps $inst
        }
    }
    # Hold through each swapped cell, test ports free.
    free_test_ports
    foreach inst $round_swaps {
        set keep 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $eco_vt_hold_keep} {
                set keep 0
            }
        }
        if {!$keep} {
            $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
            puts "eco_vt: [$inst getName] kept at [dict get $swapped [$inst getName]], hold through it under $eco_vt_hold_keep ps"
            dict unset swapped [$inst getName]
            incr undone
        }
    }
    hold_test_ports
    set which [expr {$round == 0 ? "through the slice output buffers" : "under $eco_vt_target ps"}]
    puts [format "eco_vt: round %d, %d paths %s, %d cells swapped, setup now %+.1f ps at SS" \
        $round [llength $paths] $which [llength $round_swaps] [worst max slow]]
    if {$round > 0 && ![llength $round_swaps]} break
}

free_test_ports
set hold_after [list [worst min slow] [worst min fast]]
hold_test_ports
set setup_after [worst max slow]
set lines [list \
    [format "eco_vt: %d cells swapped to the low threshold, %d swaps undone for hold" [dict size $swapped] $undone] \
    [format "eco_vt: setup %+.1f ps at SS before, %+.1f ps after (target %d ps)" \
        $setup_before $setup_after $eco_vt_target] \
    [format "eco_vt: hold %+.1f ps at SS and %+.1f ps at FF before, %+.1f and %+.1f ps after" \
        {*}$hold_before {*}$hold_after]]
set handle [open $reports/eco_vt_summary.txt w]
foreach line $lines {
    puts $line
    puts $handle $line
}
dict for {name master} $swapped {
    puts $handle "swapped $name $master"
}
close $handle
foreach corner {slow fast} {
    set before [lindex $hold_before [expr {$corner eq "fast"}]]
    set after [lindex $hold_after [expr {$corner eq "fast"}]]
    if {$after < 0 && $after < $before} {
        error "eco_vt: hold at $corner fell to $after ps"
    }
}
write_db $::env(FFN_OUT)
