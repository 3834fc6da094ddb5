source flow/scripts/top_load_corners.tcl

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
    -droute_end_iter 64 -verbose 1

# ANTENNAS
repair_antennas -iterations 3
check_antennas -report_file $reports/route_antennas.rpt

if {![design_is_routed]} {
    error "unrouted nets remain"
}
report_design_area

global_connect
write_db $::env(FFN_OUT)
