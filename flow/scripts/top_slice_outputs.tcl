source $::env(FFN_LOAD)

# SLICE OUTPUT BUFFERS
# The top times each slice by its timing view, which drives the top's net from the slice's pin.
# Inside the slice, some pins sit behind a long wire after the slice's last buffer, and that
# wire's resistance also carries the top's net, which the view leaves out. On the build of
# commit d8e7f32, u_slice0/drn_valid sat behind 3.0 kohm (97 um from its BUFx12f) and drove
# 12.1 fF of the top's wire: flat timing on sign-off's parasitics read the path into the result
# stage's gate enables 70.5 ps slower than the views (-61.7 ps against +8.9 ps at SS), about
# twice the Elmore product of the two (36.6 ps), since the slow edge at the top's first cell
# adds as much again.
#
# scripts/slice_output_wires.py lists each slice output pin with its slice wire resistance, the
# capacitance of the top's net on it (sign-off's parasitics at SS), and their product. Where the
# product is at least outputs_elmore_min ps and the worst setup slack through the pin at SS is
# under twice the product plus outputs_setup_keep ps, a buffer goes beside the pin and drives
# the top's net, so that the slice's wire carries the buffer's input alone (1.2 fF, about 4 ps
# behind 3 kohm), and long nets further on get repeaters (below). Nothing else is touched, and
# only the changed nets are routed again. The threshold swap stage that follows
# (flow/scripts/eco_vt.tcl) reads sign-off's parasitics of the result and gives the paths
# through each buffer every low-threshold swap that hold allows, since the buffer still sees
# the slow edge at the end of the slice's wire, which the view does not give.
set outputs_elmore_min 10
set outputs_setup_keep 20
set outputs_cell BUFx12_ASAP7_75t_L
# Distance from the slice's edge to the buffer's aim point (um); legalization takes the
# nearest free site.
set outputs_offset 1.0

read_spef -corner slow $::env(FFN_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(FFN_SPEF_DIR)/FF.spef
report_corners outputs_start

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc worst_max_through {pin} {
    set path [lindex [find_timing_paths -path_delay max -through $pin -scenes slow -group_path_count 1] 0]
    if {$path eq ""} {
        return ""
    }
    return [get_property $path slack]
}

set list_file $::env(FFN_SLICE_OUTPUTS)
set handle [open $list_file r]
set chosen {}
set read 0
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 4} {
        error "outputs: unreadable line in $list_file: $line"
    }
    lassign $line name resistance cap elmore
    incr read
    if {$elmore < $outputs_elmore_min} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "outputs: $name is not a pin of the top"
    }
    set slack [worst_max_through $pin]
    if {$slack eq ""} {
        puts "outputs: $name has no timed path; left"
        continue
    }
    set need [expr {2 * $elmore + $outputs_setup_keep}]
    if {$slack >= $need} {
        puts [format "outputs: %s, %.1f ps of wire, setup %+.1f ps at SS; left" $name $elmore $slack]
        continue
    }
    puts [format "outputs: %s, %.0f ohm in the slice and %.1f fF in the top (%.1f ps), setup %+.1f ps at SS: buffered" \
        $name $resistance $cap $elmore $slack]
    lappend chosen $name
}
close $handle
if {$read == 0} {
    error "outputs: no pin listed in $list_file"
}

# REPEATERS ON THE BUFFERED PATHS
# The buffer takes the slice's wire off the top's net, but the slice's pin still gives its next
# cell a slower edge than the view says: on the build of commit d8e7f32 with the buffer alone,
# flat timing read the path 32 ps slower than the views at the buffer's output and -2.3 ps at
# its end, where the views read +1.9 ps. Further on, u_result_stage/wire17404 drove 34 fF of
# wire to the AND gate that joins the other valid bits, 72 ps of wire delay with a 217 ps edge
# at the gate. On the worst path through each buffered pin at SS, each net after the pin's own
# whose wire delay to the path's load is over outputs_wire_max ps gets a repeater halfway
# between its driver and that load, which drives the loads nearer that load than the driver.
set outputs_wire_max 30
set repeaters {}
foreach name $chosen {
    set path [lindex [find_timing_paths -path_delay max -through [get_pins $name] -scenes slow -group_path_count 1] 0]
    set previous ""
    set after_pin 0
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set full [get_full_name $point_pin]
        if {$full eq $name} {
            set after_pin 1
            set previous ""
            continue
        }
        if {!$after_pin} continue
        if {[get_property $point_pin direction] eq "output"} {
            set previous [list $point_pin [get_property $point arrival]]
            continue
        }
        if {$previous eq ""} continue
        lassign $previous driver driver_arrival
        set wire [expr {[get_property $point arrival] - $driver_arrival}]
        if {$wire <= $outputs_wire_max} continue
        set net [get_nets -of_objects $point_pin]
        set dbox [[sta::sta_to_db_pin $driver] getBBox]
        set lbox [[sta::sta_to_db_pin $point_pin] getBBox]
        set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
        set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
        set lx [expr {([$lbox xMin] + [$lbox xMax]) / 2}]
        set ly [expr {([$lbox yMin] + [$lbox yMax]) / 2}]
        set far {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set box [[sta::sta_to_db_pin $load] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($x - $lx) + abs($y - $ly) <= abs($x - $dx) + abs($y - $dy)} {
                lappend far [get_full_name $load]
            }
        }
        puts [format "outputs: %s to %s, %.1f ps of wire at SS: repeater for %d of %d loads" \
            [get_full_name $driver] $full $wire [llength $far] [llength [get_pins -of_objects $net -filter "direction == input"]]]
        lappend repeaters [list [get_full_name $net] $far [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]]
    }
}

# Fillers come out, so that each buffer finds room beside its pin.
remove_fillers
global_route -start_incremental
set touched {}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}

set count 0
set buffers {}
foreach name $chosen {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    # The aim point lies just outside the slice's edge nearest the pin.
    set outline [[$iterm getInst] getBBox]
    set offset [expr {round($outputs_offset * $dbu)}]
    set edges [list \
        [list [expr {$px - [$outline xMin]}] [expr {[$outline xMin] - $offset}] $py] \
        [list [expr {[$outline xMax] - $px}] [expr {[$outline xMax] + $offset}] $py] \
        [list [expr {$py - [$outline yMin]}] $px [expr {[$outline yMin] - $offset}]] \
        [list [expr {[$outline yMax] - $py}] $px [expr {[$outline yMax] + $offset}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] _ x y
    incr count
    insert_buffer -buffer_cell $outputs_cell -net $net -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name slice_output_$count -net_name slice_output_net_$count
    # insert_buffer may prefix the name with a module's, so the buffer is found as the new
    # driver of the first load.
    set buffer NULL
    foreach load_iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
        if {[$load_iterm isOutputSignal]} {
            set buffer [$load_iterm getInst]
        }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $outputs_cell} {
        error "outputs: no buffer made for $name"
    }
    lappend buffers $buffer
    foreach bterm [$buffer getITerms] {
        set bnet [$bterm getNet]
        if {$bnet ne "NULL" && [$bnet getSigType] ni {POWER GROUND}} {
            dict set touched [$bnet getName] $bnet
        }
    }
    puts "outputs: [$buffer getName] drives the top's net of $name"
}
set repeat 0
foreach entry $repeaters {
    lassign $entry net_name load_names x y
    incr repeat
    set loads [get_pins $load_names]
    insert_buffer -buffer_cell $outputs_cell -net [get_nets $net_name] -load_pins $loads \
        -location [list $x $y] -buffer_name slice_output_repeater_$repeat -net_name slice_output_repeater_net_$repeat
    set buffer NULL
    foreach load_iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
        if {[$load_iterm isOutputSignal]} {
            set buffer [$load_iterm getInst]
        }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $outputs_cell} {
        error "outputs: no repeater made on $net_name"
    }
    lappend buffers $buffer
    lappend chosen "$net_name (repeater)"
    foreach bterm [$buffer getITerms] {
        set bnet [$bterm getNet]
        if {$bnet ne "NULL" && [$bnet getSigType] ni {POWER GROUND}} {
            dict set touched [$bnet getName] $bnet
        }
    }
    incr count
    puts "outputs: [$buffer getName] repeats $net_name"
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach name $chosen buffer $buffers {
    lassign [$buffer getLocation] bx by
    puts [format "outputs: %s for %s placed at (%.2f, %.2f) um" [$buffer getName] $name \
        [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "outputs: $count buffers, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $reports/congestion_outputs.rpt

# DETAILED ROUTE
# Incremental: the nets that kept their wires are not routed again.
detailed_route -output_drc $reports/outputs_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "outputs: unrouted nets remain"
}

# FILL
set fill_cells {}
foreach flavour {L R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $::env(FFN_OUT)
