source flow/scripts/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 and M6 straps over the strip, and M7 straps
# over the whole block. The M7 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $top_strap_width -spacing 0.448 \
    -pitch $top_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SLICE GRID
# Each slice brings its own M6 supply pins, which the M7 straps pick up. The macro grids' halo
# stops half a row short of the placement halo, as in the slice. With both equal, the first
# rail above the slices lay on the grid's edge, got no via from either grid, and read 5.2% of
# static drop on VSS in the first routed top.
set grid_halo [expr {$macro_halo - 0.135}]
define_pdn_grid -name slices -macro -cells ffn_slice -voltage_domains CORE \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAM GRID
# The predictor SRAM's supply pins are M4 bars across the macro, picked up by
# the M5 straps above them.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FFN_OUT)
