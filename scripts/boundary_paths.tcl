# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc give_up {message} {
    puts "boundary: FAIL: $message"
    exit 1
}

proc require_file {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        give_up "$what $path is missing or empty"
    }
}

proc literal {name} {
    return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}

set method [setting BOUNDARY_METHOD views]
set corner [setting BOUNDARY_CORNER SS]
set out [setting BOUNDARY_OUT build/checks/boundary/current]
set views [setting BOUNDARY_VIEWS build/ffn_slice/abstract]
set count [setting BOUNDARY_COUNT 20]
set top_netlist [setting BOUNDARY_TOP_NETLIST build/ffn_unit/final.v]
set top_spef [setting BOUNDARY_TOP_SPEF build/ffn_unit/final.spef]
set slice_netlist [setting BOUNDARY_SLICE_NETLIST build/ffn_slice/abstract/ffn_slice.v]
set slice_spef [setting BOUNDARY_SLICE_SPEF build/ffn_slice/abstract/ffn_slice.spef]
if {$method ni {views flat}} {
    give_up "unknown method $method (views or flat)"
}
if {$corner ni {SS FF}} {
    give_up "unknown corner $corner (SS for setup, FF for hold)"
}
# CORNER in a SPEF name stands for this session's corner.
set top_spef [string map [list CORNER $corner] $top_spef]
set slice_spef [string map [list CORNER $corner] $slice_spef]
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set keys $out/${corner}_keys.txt
file mkdir $out
sta::set_thread_count [setting BOUNDARY_THREADS 2]

# LIBRARIES
# The top's flow names the SS files. The views method reads the slice's view of the corner,
# the flat method the slice's own libraries in its place.
proc flow_libraries {env_file} {
    require_file $env_file "flow settings"
    set handle [open $env_file]
    set found [regexp {export FFN_LIBS="([^"]*)"} [read $handle] -> names]
    close $handle
    if {!$found} {
        give_up "no FFN_LIBS in $env_file"
    }
    return $names
}

set libraries {}
foreach name [flow_libraries build/ffn_unit/flow.env] {
    if {![string match *ffn_slice_*.lib $name]} {
        lappend libraries $name
    }
}
if {$method eq "views"} {
    lappend libraries $views/ffn_slice_SS.lib
} else {
    foreach name [flow_libraries build/ffn_slice/flow.env] {
        if {$name ni $libraries} {
            lappend libraries $name
        }
    }
}
foreach name $libraries {
    set file [string map [list _SS_ _${corner}_ ffn_slice_SS.lib ffn_slice_$corner.lib] $name]
    require_file $file Liberty
    if {[catch {read_liberty $file} message]} {
        give_up "$file can't be read: $message"
    }
}

# NETLISTS AND PARASITICS
# The slices' SPEF is read after the top's, into each instance, as flat timing does.
set netlists [expr {$method eq "views" ? [list $top_netlist] : [list $top_netlist $slice_netlist]}]
foreach netlist $netlists {
    require_file $netlist netlist
    if {[catch {read_verilog $netlist} message]} {
        give_up "$netlist can't be read: $message"
    }
}
if {[catch {link_design ffn_unit} message]} {
    give_up "ffn_unit does not link: $message"
}
set slices [get_cells -quiet -filter "ref_name == ffn_slice" u_slice*]
if {[llength $slices] != 4} {
    give_up "[llength $slices] slice instances found, expected 4"
}

require_file $top_spef "top SPEF"
if {[catch {read_spef $top_spef} message]} {
    give_up "$top_spef can't be read: $message"
}
if {$method eq "flat"} {
    require_file $slice_spef "slice SPEF"
    foreach slice $slices {
        if {[catch {read_spef -path [get_full_name $slice] $slice_spef} message]} {
            give_up "$slice_spef can't be read into [get_full_name $slice]: $message"
        }
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
set sdc flow/ffn_unit.func.sdc
require_file $sdc SDC
if {[catch {read_sdc $sdc} message]} {
    give_up "$sdc can't be read: $message"
}

# Functional mode leaves the unconditional SI checks of the scan flops out, as flat timing does.
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] eq "0"} {
        set_disable_timing -from CLK -to SI $cell
    }
}

# The top's SDC derates only its own SRAM.
if {$method eq "flat"} {
    set slice_rams [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
    set_timing_derate -cell_delay -early 0.90 $slice_rams
    set_timing_derate -cell_delay -late 1.10 $slice_rams
}

# BOUNDARY PINS
# Every view pin but the clock and pins held by case analysis must have an arc with the clock.
# The views keep the scan flops' unconditional SI check in functional mode, which flat timing
# turns off, so the slices' scan inputs are not compared.
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
    set clock_pin [get_pins -of_objects $slice -filter "lib_pin_name == clk"]
    foreach pin [get_pins -of_objects $slice] {
        set name [get_property $pin lib_pin_name]
        if {$name in {clk VDD VSS}} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            if {![string match scan_in* $name]} {
                lappend slice_inputs $pin
            }
        } else {
            lappend slice_outputs $pin
        }
        if {$method eq "flat" || [sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
        if {![llength [get_timing_edges -from $clock_pin -to $pin]]} {
            give_up "[get_full_name $pin] has no arc with clk in $views/ffn_slice_$corner.lib"
        }
    }
}
if {![llength $slice_inputs] || ![llength $slice_outputs]} {
    give_up "no slice pins found"
}

proc boundary_pin {path_end pins} {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {$pin in $pins} {
            return $pin
        }
    }
    give_up "no slice pin on the path to [get_full_name [get_property $path_end endpoint]]"
}

# WORST PATHS ON THE VIEWS
# Into a slice the view's pin is the endpoint. Out of one the path is found through the view's
# pin, which then names the path in flat timing.
if {$method eq "views"} {
    set lines {}
    foreach direction {into out} {
        if {$direction eq "into"} {
            set paths [find_timing_paths -path_delay $side -to $slice_inputs \
                -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        } else {
            set paths [find_timing_paths -path_delay $side -through $slice_outputs \
                -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        }
        set paths [lrange $paths 0 [expr {$count - 1}]]
        if {[llength $paths] < $count} {
            give_up "$direction: [llength $paths] $check paths, expected $count"
        }
        foreach path $paths {
            set pins [expr {$direction eq "into" ? $slice_inputs : $slice_outputs}]
            lappend lines [list $direction [get_full_name [boundary_pin $path $pins]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                [format %.2f [get_property $path slack]]]
        }
    }
    set handle [open $keys w]
    puts $handle [join $lines \n]
    close $handle
    puts "boundary: $corner $check paths on the views written to $keys"
    exit 0
}

# SAME PATHS FLAT
# Into a slice the path runs from the same startpoint through the slice pin, out of one through
# the slice pin to the same endpoint.
require_file $keys "paths on the views"
set handle [open $keys]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[llength $lines] != 2 * $count} {
    give_up "$keys holds [llength $lines] paths, expected [expr {2 * $count}]"
}

# A bus bit is found by its plain name, an escaped name by the literal one.
proc find_object {kind name} {
    foreach pattern [list $name [literal $name]] {
        set objects [get_$kind -quiet $pattern]
        if {[llength $objects] == 1 && [get_full_name $objects] eq $name} {
            return $objects
        }
    }
    give_up "$name: no such $kind in flat timing"
}

set table {}
foreach line $lines {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
        give_up "unparsed line in $keys: $line"
    }
    lassign $line direction boundary start end views_slack
    set through [find_object pins $boundary]
    set from [find_object [expr {[string first / $start] < 0 ? "ports" : "pins"}] $start]
    set to [find_object [expr {[string first / $end] < 0 ? "ports" : "pins"}] $end]
    if {$direction eq "into"} {
        set paths [find_timing_paths -path_delay $side -from $from -through $through \
            -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay $side -through $through -to $to \
            -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
        give_up "no flat $check path for $line"
    }
    set flat_slack [get_property [lindex $paths 0] slack]
    lappend table [list $direction $boundary $start $end $views_slack $flat_slack]
}

# TABLE
set handle [open $out/$corner.txt w]
foreach direction {into out} {
    set header [format "%s %s paths %s the slices (ps)" $corner $check $direction]
    set rows [list $header [format "%9s %9s %9s  %-40s %s" views flat difference endpoint startpoint]]
    set largest 0.0
    set worst_views 1e30
    set worst_flat 1e30
    foreach row $table {
        lassign $row row_direction boundary start end views_slack flat_slack
        if {$row_direction ne $direction} {
            continue
        }
        set difference [expr {$views_slack - $flat_slack}]
        set largest [expr {max($largest, abs($difference))}]
        set worst_views [expr {min($worst_views, $views_slack)}]
        set worst_flat [expr {min($worst_flat, $flat_slack)}]
        set endpoint [expr {$direction eq "into" ? $boundary : $end}]
        set startpoint [expr {$direction eq "into" ? $start : "$start ($boundary)"}]
        lappend rows [format "%9.1f %9.1f %+9.1f  %-40s %s" $views_slack $flat_slack $difference $endpoint $startpoint]
    }
    lappend rows [format "%s %s %s: max |difference| %.1f ps, worst slack %.1f ps on the views, %.1f ps flat" \
        $corner $check $direction $largest $worst_views $worst_flat] ""
    puts [join $rows \n]
    puts $handle [join $rows \n]
}
close $handle
exit 0
