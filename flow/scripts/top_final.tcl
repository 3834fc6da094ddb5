source flow/scripts/top_load_corners.tcl

set build $::env(FFN_BUILD)
set name [file rootname [file tail $::env(FFN_OUT)]]

# SPARE SUPPLIES
# global_connect skips dont_touch cells, and the first routed top's spares were left with
# their supply pins on no net, which stopped sign-off's IR analysis. They are tied here.
set block [ord::get_db_block]
set tied 0
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach supply {VDD VSS} {
        set iterm [$inst findITerm $supply]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            $inst setDoNotTouch 0
            $iterm connect [$block findNet $supply]
            $inst setDoNotTouch 1
            incr tied
        }
    }
}
puts "tied $tied supply pins of dont_touch cells"

# FINAL DATABASE AND NETLIST
# The database and DEF are written before extraction, which drops the router's patches. The
# netlist keeps the slices as instances of ffn_slice.
write_db $build/$name.odb.new
write_def $build/$name.def
write_verilog $build/$name.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/$name.spef

# TIMING PER CORNER
# The SPEF is read into each corner, which a single read would leave to the first.
foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
}
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 1 > $reports/${name}_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/${name}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
report_clock_latency -clock clk > $reports/${name}_latency.rpt
report_slice_balance $name
report_corners $name

file rename -force $build/$name.odb.new $::env(FFN_OUT)
