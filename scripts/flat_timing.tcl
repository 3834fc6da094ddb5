# SETTINGS AND SUMMARY
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# Reading problems stop the run at once, with the summary written.
proc give_up {message} {
    fail $message
    write_summary
    exit 1
}

set summary {}
proc say {line} {
    lappend ::summary $line
    puts $line
}

proc write_summary {} {
    set count [llength $::failures]
    lappend ::summary "result: [expr {$count ? "FAIL, $count problem[expr {$count > 1 ? "s" : ""}]" : "PASS"}]"
    foreach message $::failures {
        lappend ::summary "  $message"
    }
    set handle [open $::out/summary.txt w]
    puts $handle [join $::summary \n]
    close $handle
}

proc require_file {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        give_up "$what $path is missing or empty"
    }
}

proc elapsed {} {
    return [format "%.0f s" [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

set start [clock milliseconds]

# LEVEL AND MODE
set level [setting FLAT_LEVEL ffn_unit]
set mode [setting FLAT_MODE func]
switch $level {
    ffn_unit {
        set design ffn_unit
        set netlists {build/ffn_unit/final.v build/ffn_slice/final.v}
        set top_spef build/ffn_unit/final.spef
        set env_files {build/ffn_unit/flow.env build/ffn_slice/flow.env}
        set slice_count 4
    }
    ffn_slice {
        set design ffn_slice
        set netlists {build/ffn_slice/final.v}
        set top_spef build/ffn_slice/final.spef
        set env_files {build/ffn_slice/flow.env}
        set slice_count 0
    }
    default {
        puts "FAIL: unknown level $level (ffn_unit or ffn_slice)"
        exit 1
    }
}
if {$mode ni {func shift}} {
    puts "FAIL: unknown mode $mode (func or shift)"
    exit 1
}

# Every input can be replaced, so that a bad input or a test hierarchy can be timed.
set design [setting FLAT_DESIGN $design]
set netlists [setting FLAT_NETLISTS $netlists]
set top_spef [setting FLAT_TOP_SPEF $top_spef]
set env_files [setting FLAT_ENV_FILES $env_files]
set sdc [string map [list MODE $mode] [setting FLAT_SDC flow/$level.MODE.sdc]]
set slice_count [setting FLAT_SLICE_COUNT $slice_count]
set slice_spef [setting FLAT_SLICE_SPEF build/ffn_slice/final.spef]
set slice_spefs [setting FLAT_SLICE_SPEFS {}]
set corners [setting FLAT_CORNERS {ss tt ff}]
set out [setting FLAT_OUT build/checks/flat_timing/$design]/$mode
file mkdir $out
file delete $out/summary.txt
sta::set_thread_count [setting FLAT_THREADS 1]

say "flat timing of $design, mode $mode, corners $corners"

# LIBRARIES
# The flow names the SS views, and the other corners are the same files with the corner
# renamed. The slice's own abstract views are left out, because the slice is timed from its
# netlist.
set libraries {}
foreach env_file $env_files {
    require_file $env_file "flow settings"
    set handle [open $env_file]
    set found [regexp {export FFN_LIBS="([^"]*)"} [read $handle] -> names]
    close $handle
    if {!$found} {
        give_up "no FFN_LIBS in $env_file"
    }
    foreach name $names {
        if {![string match *ffn_slice_*.lib $name] && $name ni $libraries} {
            lappend libraries $name
        }
    }
}

set typical_only {}
foreach name $libraries {
    if {![string match *_SS_* $name]} {
        lappend typical_only [file rootname [file tail $name]]
    }
}
set estimate ""
if {[llength $typical_only]} {
    set estimate " (estimate)"
    say "estimate: [join $typical_only {, }] have a typical view only, used at every corner"
}

define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
    foreach name $libraries {
        set file [string map [list _SS_ $tag] $name]
        require_file $file "$corner Liberty"
        if {[catch {read_liberty -corner $corner $file} message]} {
            give_up "$file can't be read: $message"
        }
    }
}
say "libraries: [llength $libraries] per corner, read at [elapsed]"

# NETLISTS
foreach netlist $netlists {
    require_file $netlist netlist
    if {[catch {read_verilog $netlist} message]} {
        give_up "$netlist can't be read: $message"
    }
}
if {[catch {link_design $design} message]} {
    give_up "$design does not link: $message"
}

# An instance without a Liberty cell or a module is a black box. A black box with no
# connections is a physical-only cell (tap, filler) and is harmless, any other one fails.
set black_boxes {}
set physical_only 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
        continue
    }
    if {[llength [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell]]]} {
        lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
    } else {
        incr physical_only
    }
}
if {[llength $black_boxes]} {
    give_up "instances not linked: [llength $black_boxes] ([join [lrange $black_boxes 0 9] {, }])"
}

set slices [get_cells -quiet -hierarchical -filter "ref_name == ffn_slice && is_hierarchical == 1" *]
if {[llength $slices] != $slice_count} {
    give_up "[llength $slices] linked ffn_slice instances, expected $slice_count"
}
say "netlist: $design linked, [llength [get_cells -hierarchical *]] instances,\
    [llength $slices] slices, $physical_only physical-only cells, read at [elapsed]"

# PARASITICS
# A SPEF name with CORNER in it stands for one file a corner (SS, TT, FF), as the sign-off command
# extracts them, and such a session times one corner with a plain read. On the slice, a read with
# -corner alone, and reads with -name and -corner for SS and FF in one session, gave -31 ps of
# hold at FF inside a slice whose sign-off run reads +5.8 ps. The top's SPEF goes first, so that each slice's read joins its port nets to
# the top's nets at the slice's pins, and a top read after the slices leaves the port nets
# partially annotated.
set block_spefs {}
foreach slice $slices {
    set path [get_full_name $slice]
    if {$slice_spefs eq ""} {
        dict set block_spefs $path $slice_spef
    } elseif {[dict exists $slice_spefs $path]} {
        dict set block_spefs $path [dict get $slice_spefs $path]
    } else {
        give_up "no SPEF named for $path"
    }
}

set spef_names [list $top_spef {*}[dict values $block_spefs]]
if {[string match *CORNER* $spef_names]} {
    if {[llength $corners] != 1} {
        give_up "parasitics a corner need one corner a session, not $corners"
    }
    foreach file $spef_names {
        if {![string match *CORNER* $file]} {
            give_up "$file is one extraction beside files a corner"
        }
    }
}
set corner_name [string toupper [lindex $corners 0]]
set top_spef [string map [list CORNER $corner_name] $top_spef]
dict for {path file} $block_spefs {
    dict set block_spefs $path [string map [list CORNER $corner_name] $file]
}

require_file $top_spef "SPEF of $design"
dict for {path file} $block_spefs {
    require_file $file "SPEF of $path"
}

if {[catch {read_spef $top_spef} message]} {
    give_up "$top_spef can't be read: $message"
}
dict for {path file} $block_spefs {
    if {[catch {read_spef -path $path $file} message]} {
        give_up "$file can't be read into $path: $message"
    }
}

# A driver with no load (a clock tree's dummy load, a dangling buffer) has no net in the
# SPEF, so it is counted apart and does not fail. A driver that can't be found fails.
proc load_count {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $pattern] ne ""} {
        set net [get_nets -quiet $pattern]
    } elseif {[get_ports -quiet $name] ne ""} {
        # A bit of a bus port is found by its plain name, never by the escaped one.
        set net [get_nets -quiet $name]
        if {$net in {"" NULL}} {
            return 0
        }
        sta::redirect_string_begin
        report_net $name
        set text [sta::redirect_string_end]
        if {![regexp {Number of loads: (\d+)} $text -> loads]} {
            give_up "unreadable report_net for $name"
        }
        return $loads
    } else {
        return -1
    }
    if {$net in {"" NULL}} {
        return 0
    }
    sta::redirect_string_begin
    report_net [string map {[ \\[ ] \\]} [get_full_name $net]]
    set text [sta::redirect_string_end]
    if {![regexp {Number of loads: (\d+)} $text -> loads]} {
        give_up "unreadable report_net for $name"
    }
    return $loads
}

set report $out/annotation.rpt
report_parasitic_annotation -report_unannotated > $report
set handle [open $report]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    give_up "unreadable annotation report $report"
}
# Counting stops at 100 drivers with loads, which is enough to fail.
set unloaded 0
set missing {}
set section ""
foreach line [split $text \n] {
    if {[llength $missing] == 100} {
        break
    }
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {$section eq "" && [load_count $name] == 0} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
set unloaded [expr {[llength $missing] == 100 ? "loads not counted" : "$unloaded without loads"}]
say "parasitics: $top_spef and [dict size $block_spefs] slice SPEF files, $unannotated unannotated drivers\
    ($unloaded), $partial partially annotated, read at [elapsed]"
if {[llength $missing]} {
    set count [expr {[llength $missing] == 100 ? "at least 100" : [llength $missing]}]
    give_up "$count drivers with loads are not fully annotated, such as\
        [join [lrange $missing 0 2] {, }] (see $report)"
}

# CONSTRAINTS
# The SDC sets propagated clocks once the tree is built and measures the port budgets from
# the mean clock arrival, so the parasitics are read first.
set ::clock_tree_built 1
require_file $sdc SDC
if {[catch {read_sdc $sdc} message]} {
    give_up "$sdc can't be read: $message"
}
set_propagated_clock [all_clocks]

# SCAN CHECKS
# The scan flops' views carry an unconditional setup and hold check on SI beside the two
# conditioned on SE, and OpenSTA keeps it while case analysis holds SE at 0. In func mode the
# SI checks are turned off at every scan flop whose SE is held at 0, so that the scan paths
# are timed in shift mode only. A scan flop whose SE is not held fails.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set scan_enables {}
foreach cell $scan_flops {
    lappend scan_enables {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
}
if {$mode eq "func"} {
    set free {}
    foreach cell $scan_flops pin $scan_enables {
        if {[sta::pin_sim_logic_value $pin] eq "0"} {
            set_disable_timing -from CLK -to SI $cell
        } else {
            lappend free [get_full_name $pin]
        }
    }
    say "func mode: SI checks off at [expr {[llength $scan_flops] - [llength $free]}] scan flops with SE held at 0"
    if {[llength $free]} {
        fail "[llength $free] scan flops with SE not held at 0, such as [join [lrange $free 0 2] {, }]"
    }
}

# OpenSTA passes no rising clock edge through an ICG whose SE is held at 1. The view's arc
# conditioned on ENA or SE then holds, which turns off the unconditional arc, and only that one
# has a rising edge. Every register behind a gate would go untimed in shift mode, so scan_en is
# held at the scan flops' own SE pins instead of at the port, and the gates' SE pins are timed
# from the port's input delay.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    say "shift mode: scan_en held at [llength $scan_enables] scan flop SE pins, clock gates free"
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The top's SDC derates only its own SRAM, so the slices' SRAMs get the slice's 10% here.
set slice_rams [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
if {[llength $slice_rams]} {
    set_timing_derate -cell_delay -early 0.90 $slice_rams
    set_timing_derate -cell_delay -late 1.10 $slice_rams
}

say "derates: 0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on SRAM cells"
foreach clock [all_clocks] {
    say [format "clock %s: period %.0f ps, propagated" [get_full_name $clock] [get_property $clock period]]
}

# CONSTRAINT CHECKS
# Unconstrained endpoints, unclocked registers and loops fail.
set report $out/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set handle [open $report]
set lines [split [string trim [read $handle]] \n]
close $handle
set unconstrained 0
foreach line $lines {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
        set unconstrained $count
    }
}
say "unconstrained endpoints: $unconstrained"
if {[llength $lines] && [lindex $lines 0] ne ""} {
    fail "check_setup: [lindex $lines 0] (see $report)"
}

# TIMING PER CORNER
# Setup is checked at SS and TT, hold at every corner.
proc worst_path {corner side} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

say [format "%-6s %-6s %10s %12s  %s" corner check "WNS (ps)" "TNS (ps)" "worst path"]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set checks [expr {$corner eq "ff" ? {hold} : {setup hold}}]
    foreach check $checks {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        report_checks -path_delay $side -scenes $corner -group_path_count 20 -fields {slew cap} \
            -digits 1 > $out/${corner}_$check.rpt
        set path [worst_path $corner $side]
        if {![llength $path]} {
            fail "$corner $check: no constrained path"
            continue
        }
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        say [format "%-6s %-6s %10.1f %12.1f  %s -> %s" $corner $check $wns $tns {*}$path]
        if {$wns < 0} {
            fail [format "%s %s: WNS %.1f ps, TNS %.1f ps%s" $corner $check $wns $tns $estimate]
        }
    }
    say "corner $corner timed at [elapsed]"
}

write_summary
exit [expr {[llength $failures] ? 1 : 0}]
