# CLOCK GATE SPLIT
# A gate that clocks hundreds of registers across a block gets a deep tree of its own, so the
# tree builder taps it 200 to 350 ps ahead of its registers and the enable loses that time.
# Each gate with more than clock_gate_cluster registers is copied once for each placed cluster
# of its registers, every copy on the same clock, enable and test enable, and each copy sits at
# its cluster's centre. The copies drive their registers without a tree of their own, so they
# are all of a stronger cell.
proc sink_location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}

proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set points [lmap sink $sinks {list $sink {*}[sink_location $sink]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set middle [expr {[llength $points] / 2}]
    return [concat \
        [split_sinks [lmap point [lrange $points 0 [expr {$middle - 1}]] {lindex $point 0}] $size] \
        [split_sinks [lmap point [lrange $points $middle end] {lindex $point 0}] $size]]
}

proc place_at_centre {inst sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign [sink_location $sink] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {int($sum_x / [llength $sinks] - [$master getWidth] / 2)}] \
        [expr {int($sum_y / [llength $sinks] - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set gate_copies 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend sinks $iterm
        }
    }
    if {![llength $sinks]} continue
    set clusters [split_sinks $sinks $clock_gate_cluster]
    place_at_centre $gate [lindex $clusters 0]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        incr index
        set name [$gate getName]_copy$index
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated_net getName]_copy$index]
        [$copy findITerm GCLK] connect $net
        foreach sink $cluster {
            $sink disconnect
            $sink connect $net
        }
        place_at_centre $copy $cluster
        incr gate_copies
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
    }
}
puts "split [llength $gates] clock gates into [expr {[llength $gates] + $gate_copies}]"
global_connect
detailed_placement
