# LOADING
# scan_en is left free in the flow, so that repair buffers its net to every
# scan flop and clock gate.
set flow_free_ports {scan_en}

# FLOORPLAN
# The outline follows the slice's measured size: four slices in a row along the
# south edge, and the strip and a band for the north pins above them.
set site asap7sc7p5t
set slice_channel 10.0
set channel_limit 12.0
set side_margin 6.0
set south_margin 10.0
# A 30 um strip held the top's cells at 80% of its rows, and global placement ended with a
# weighted congestion of 1.01 and global routing with overflow after 76 extra iterations.
set strip_height 40.0
set pin_band 12.0
# The rows stop short of the die edge, so that the outer rails keep their vias.
set core_inset 1.08
# Common multiples of the site width and the M5 tracks (x), and of the row
# height and the M4 tracks (y), so that macro pins land on tracks.
set x_grid 0.432
set y_grid 2.16

# MACROS
set macro_halo 2.16
set sram_master fakeram7_128x64
set sram_gap 8.0

# PINS
set north_pin_layer M5
set west_pin_layer M4
set stream_buses {tok_data wgt_data res_data}
set stream_controls {tok_valid tok_ready tok_last wgt_valid wgt_ready wgt_addr* res_valid res_ready res_last}
set west_pins {
  hclk hresetn hsel htrans* hwrite hsize* hburst* hprot* hready haddr* hwdata*
  hreadyout hresp hrdata* irq clk rst_n test_mode scan_en scan_in* scan_out*
}

# TAPS
# Row pieces shorter than two strap pitches are removed, which also leaves the
# channels between the slices free of cells.
set tap_distance 25
set row_min_width 10.8

# POWER GRID
set supply_pin_layer M7
set strap_pitch 5.4
set top_strap_width 0.544
# At a pitch of 10.8 um the first routed top read 2.1% of VDD drop at the slices, while M7 carried
# 0.2% of the global router's demand, so the straps stand twice as dense.
set top_strap_pitch 5.4
# V6 cuts at pdngen's default pitch break the spacing rule of the via deck.
set v6_cut_pitch {0.34 0.08}

# SCAN
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# The slices' chains use scan_in and scan_out 0 to 15.
set clk_scan_chains {16 17 18}
set hclk_scan_chain 19
# The clk chains are stitched again on the clock leaves in windows of at least this many flops
# (flow/scripts/scan_order.tcl).
set scan_window_flops 64
set column_width 2.16
set sync_first_stage {*_sync/meta*}

# PLACEMENT
set place_density 0.55
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 16
# At 30 um the builder joined two groups of registers 40 um apart on one leaf, whose far pins
# read 83.4 ps of clock slew at TT on the second routed top (limit 60).
set clock_cluster_diameter 20
# The predictor SRAM is clocked ahead of the registers that feed it, so that
# its 50 ps hold needs no buffers. The tap must lie within reach of its pin.
set sram_clock_lead 50
set sram_tap_reach 60
set sram_tap_tolerance 25
# buffer_ports skips ports under case analysis.
set buffered_test_ports {scan_en test_mode}

# REPAIR
set cts_setup_margin 20
set global_route_setup_margin 10
# On the fourth routed top, the placement and global-route estimates read hold at FF above
# sign-off's extraction by at most 7.7 and 8.2 ps on 99% of the 9,092 and 9,275 endpoints under
# 40 ps, and by 28.1 and 29.6 ps at worst (scripts/hold_gap.py). The margin covers 99% of them,
# and the repair on sign-off's parasitics (flow/ffn_unit/eco.tcl) takes the rest.
# HOLD CELLS
# With HB4xp67 freed everywhere, hold repair put it on the weight stream's address inputs ahead
# of their logic cones, where it took 108 to 162 ps at SS, and setup at SS fell from -8.8 to
# -113.1 ps at the tree stage and to -126.2 ps at global route; guarding its setup with
# -setup_margin 20 in a first pass changed nothing. The general repair therefore keeps the stock
# buffers (hold_cells empty). HB4xp67 (the slice's reason: 1.9 times BUFx2's delay per area at
# FF, about 2.0 times its FF delay at SS against 1.8) is freed only in a first pass over the
# paths from inputs and slice outputs on which each net has one load, up to a last net of at most
# hold_cell_loads D pins (flow/scripts/top_load_corners.tcl,
# section Input hold cells). Judged at global route against the stage build of commit deb7e04,
# on the same placed database: hold buffers 6,417 to 2,745 (2,020 of them HB4xp67), setup at SS
# -19.4 to -14.0 ps, on wgt_data inputs whose cells drive the wire to their register.
set hold_cells {}
set input_hold_cells {HB4xp67_ASAP7_75t_R}
set hold_cell_loads 2
set hold_margin 8
# repair_design at the clock tree and global route stages splits wires longer than this and
# aims this far (percent) under each slew limit. Without a length limit, nets that broadcast to
# the four slices along their 350 um pin row kept slews up to 411 ps at SS on the second routed
# top; sign-off's extraction read slews about a quarter above the flow's global-route estimate.
# The resizer warns (RSZ-0065) that a limit under 178 um adds wire delay, and at 150 um a split
# buffer added 68 ps to wgt_valid's path into the weight loader's gate copies.
set repair_max_wire_length 180
set repair_slew_margin 25

# GLOBAL ROUTE
set route_adjustment 0.25

# REPORTS
set picker_loop_cells {u_picker/* u_neuron_queue/*}

# SPARE CELLS
# Groups by unit, sized from revision B's change mapped onto these functions (doc/plan.rst,
# section ECOs): each function at least twice B's count within the units that B changes.
set spare_mix_standard {INVx1 2 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 XNOR2x1 1
    BUFx2 1 HB1xp67 1 SDFHx1 1}
set spare_mix_registers {INVx1 3 NAND2x1 2 NOR2x1 3 AND2x2 2 OR2x2 2 AOI21x1 1 OAI21x1 3 XOR2x1 1 XNOR2x1 1
    BUFx2 1 HB1xp67 2 SDFHx1 1}
set spare_groups {
    picker {*u_picker/* *u_neuron_queue/*} clk 4 standard
    predictor {*u_predictor/*} clk 4 standard
    registers {*u_registers/*} clk 12 registers
    bridge {*u_bridge_core/* *u_ahb_slave/*} hclk 2 standard
    result {*u_result_stage/*} clk 3 standard
    loader {*u_weight_load/*} clk 3 standard
}

# CLOCK BALANCE
# Leaves whose registers see more than clock_leaf_slew at SS on placement parasitics are split.
# The gates and leaves of clk are then delayed towards the arrival that clock_target_quantile
# of its leaves reach.
set clock_balance_clock clk
set clock_leaf_slew 45
set clock_leaf_size 8
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_macro_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
# The latest leaf sets the target, because the stream registers under the north pins form the
# late leaves, and at the 90th percentile they stayed 50 ps after the mean, which cost 8,500
# hold buffers on the weight inputs.
set clock_target_quantile 1.0
set clock_leaf_tolerance 15
