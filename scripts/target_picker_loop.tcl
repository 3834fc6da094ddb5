source $::env(FFN_CONFIG)
set_thread_count 3

# SS VIEWS AND PARASITICS
# The flow's corner lists are the SS views, the slice's own included, so a single corner is SS.
foreach lib $::env(FFN_LIBS) {
    read_liberty $lib
}
read_db $::env(FFN_IN)
set ::clock_tree_built 1
read_sdc $::env(FFN_SDC)
if {![file exists $::env(FFN_SPEF)]} {
    puts "picker loop: no parasitics at $::env(FFN_SPEF)"
    exit 2
}
read_spef $::env(FFN_SPEF)
puts "picker loop: parasitics read from $::env(FFN_SPEF)"

# LOOP REGISTERS
# Registers whose names fall under the picker and the queue. Their paths among themselves
# carry the pick and the queue update, which must close in one cycle.
set loop_registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $picker_loop_cells {
        if {[string match $pattern $name]} {
            lappend loop_registers $cell
            break
        }
    }
}
if {![llength $loop_registers]} {
    puts "picker loop: no register matches $picker_loop_cells"
    exit 2
}

# SETUP
set paths [find_timing_paths -path_delay max -from $loop_registers -to $loop_registers \
    -group_path_count 100000 -endpoint_path_count 1]
if {![llength $paths]} {
    puts "picker loop: no timed path among the [llength $loop_registers] loop registers"
    exit 2
}
set worst [get_property [lindex $paths 0] slack]
set failing 0
foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
        incr failing
    }
}
report_checks -path_delay max -from $loop_registers -to $loop_registers -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > $::env(FFN_REPORT)

set ok [expr {$worst >= 0}]
puts [format "%d loop registers, %d endpoints with a path from another, %d with negative slack, paths in %s" \
    [llength $loop_registers] [llength $paths] $failing $::env(FFN_REPORT)]
puts [format "%s picker loop setup slack %.1f ps at SS with extracted parasitics (limit 0)" \
    [expr {$ok ? "PASS" : "FAIL"}] $worst]
exit [expr {$ok ? 0 : 1}]
