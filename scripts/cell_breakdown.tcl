# INPUT
# A routed database (.odb) or a synthesized netlist (.v), which is linked against the LEFs
# named in the level's flow settings. An input that can't be read exits 2, an unclassified
# cell exits 1.
proc give_up {message} {
    puts "FAIL: $message"
    exit 2
}

set input $::env(FFN_IN)
set report $::env(FFN_OUT)
if {![file isfile $input] || [file size $input] == 0} {
    give_up "$input is missing or empty"
}
switch [file extension $input] {
    .odb {
        if {[catch {read_db $input} message]} {
            give_up "$input can't be read: $message"
        }
    }
    .v {
        foreach lef [concat $::env(FFN_TECH_LEF) $::env(FFN_LEFS)] {
            if {[catch {read_lef $lef} message]} {
                give_up "$lef can't be read: $message"
            }
        }
        if {[catch {read_verilog $input} message] || [catch {link_design $::env(FFN_DESIGN)} message]} {
            give_up "$input does not link as $::env(FFN_DESIGN): $message"
        }
    }
    default {
        give_up "$input is neither a database (.odb) nor a netlist (.v)"
    }
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    give_up "$input holds no design"
}
set micron [$block getDbUnitsPerMicron]

# CLASSES
# Blocks and fill go by their masters, then the names that the flow's steps give their cells
# decide, then the other masters, and last the synthesis names. Every instance must match one
# rule.
set classes {
    logic           "logic"
    flops           "flops"
    clock_gates     "clock gates"
    tree_buffers    "clock buffers, tree and root"
    balance_buffers "clock buffers, balance step"
    hold_buffers    "hold buffers"
    repair_buffers  "repair buffers"
    port_buffers    "port buffers"
    taps_ties       "taps and ties"
    spares          "spares"
    fill            "fill and decap"
    macros          "SRAM macros"
    partitions      "partitions"
}

# Each instance name is split at its hierarchy separators, and the first part that matches
# decides. The tree builder names buffers after their nets, which may hold a separator too.
set name_rules {
    {^spare_}                                   spares
    {^(clkbuf|delaybuf)_}                       tree_buffers
    {^clkload\d+$}                              tree_buffers
    {^clock_(root_buffer|spine_|tap_)\d+$}      tree_buffers
    {^clock_enable_\d+$}                        repair_buffers
    {^clock_(delay|leaf|macro|skew|capture)_\d+$} balance_buffers
    {^hold\d+$}                                 hold_buffers
    {^(input|output)\d+$}                       port_buffers
    {^(rebuffer|split|clone|wire|load_slew|place|max_length)\d*$} repair_buffers
    {^slew_split_\d+$}                          repair_buffers
    {^slice_(output|input)_(repeater_)?\d+$}    repair_buffers
}

proc classify {inst} {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        return [expr {[string match fake* $master_name] ? "macros" : "partitions"}]
    }
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        return fill
    }
    set parts [split [$inst getName] /]
    foreach part $parts {
        foreach {pattern class} $::name_rules {
            if {[regexp $pattern $part]} {
                return $class
            }
        }
    }
    switch -glob $master_name {
        TAPCELL* - TIEHI* - TIELO* { return taps_ties }
        SDF* - DFF* { return flops }
        ICG* { return clock_gates }
    }
    if {[regexp {^_\d+_$} [lindex $parts end]]} {
        return logic
    }
    return ""
}

# COUNT
set counts {}
set areas {}
foreach {class label} $classes {
    dict set counts $class 0
    dict set areas $class 0.0
}
set unclassified {}
set spare_counts {}
set spare_areas {}
set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
    set class [classify $inst]
    set master [$inst getMaster]
    if {$class eq ""} {
        lappend unclassified "[$inst getName] ([$master getName])"
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    }
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    if {$class eq "spares" && [regexp {^spare_([a-z]+)_} [$inst getName] -> group]} {
        set kind [expr {[string match *_tie [$inst getName]] ? "tie" : [expr {[string match SDF* [$master getName]] ? "flop" : "gate"}]}]
        dict incr spare_counts "$group $kind"
        dict set spare_areas $group [expr {([dict exists $spare_areas $group] ? [dict get $spare_areas $group] : 0.0) + $area}]
    }
}

# REPORT
set lines [list "cell breakdown of [$block getName] from $input"]
lappend lines [format "%-30s %8s %14s" class cells "area (um2)"]
set total 0
set total_area 0.0
foreach {class label} $classes {
    set count [dict get $counts $class]
    set area [dict get $areas $class]
    lappend lines [format "%-30s %8d %14.2f" $label $count $area]
    incr total $count
    set total_area [expr {$total_area + $area}]
}
lappend lines [format "%-30s %8d %14.2f" total $total $total_area]
# The size target counts every standard cell but fill, decap and taps.
set left_out [expr {[dict get $counts fill] + $taps + [dict get $counts macros] + [dict get $counts partitions]}]
set left_out_area 0.0
foreach class {fill macros partitions} {
    set left_out_area [expr {$left_out_area + [dict get $areas $class]}]
}
lappend lines [format "%-30s %8d %14.2f" size [expr {$total - $left_out}] \
    [expr {$total_area - $left_out_area - $tap_area}]]
# SPARES BY GROUP
foreach group [lsort [dict keys $spare_areas]] {
    set parts {}
    foreach kind {gate flop tie} {
        set count [expr {[dict exists $spare_counts "$group $kind"] ? [dict get $spare_counts "$group $kind"] : 0}]
        lappend parts "$count ${kind}s"
    }
    lappend lines [format "spares %-23s %s, %.2f um2" $group [join $parts {, }] [dict get $spare_areas $group]]
}
if {[llength $unclassified]} {
    lappend lines "FAIL: [llength $unclassified] cells unclassified, such as [join [lrange $unclassified 0 4] {, }]"
} else {
    lappend lines "result: PASS, every cell classified"
}

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {[llength $unclassified] ? 1 : 0}]
