# FLOORPLAN
# From the synthesized cells, (7,959 + 1.35 x 3,603) / 0.47 = 27,283 um2 at the plan's aspect
# ratio of 257 / 107, rounded to 1,974 sites and 948 rows.
set core_width 106.596
set core_height 255.96

# The margin keeps the M1 and M2 rails off the die edge, where they would become supply pins.
set core_margin 0.54
set utilization_target 47.0
set utilization_tolerance 2.0
set site asap7sc7p5t

# MACROS
# Each group is found by master and instance path and stacked from its anchor, in this order.
# A column grows north and a row grows east. The orientation turns the pin edge of every bank
# towards the datapaths.
set macro_halo 2.16
set macro_gap 2.16
set macro_groups {
    up_banks      {master fakeram_256x64    path *gen_up_bank*     count 4 orient MY anchor west_south  stack column}
    hidden_banks  {master fakeregfile_64x64 path *u_hidden_store*  count 2 orient MY anchor west_above  stack column}
    output_banks  {master fakeregfile_64x64 path *u_output_banks*  count 8 orient R0 anchor east_south  stack row}
    down_banks    {master fakeram_256x64    path *gen_down_bank*   count 4 orient R0 anchor east_above  stack column}
}

# PINS
# Every signal pin is on the north edge, under the top's strip. Groups run west to east in the
# order of the top's stream quarters, with the control pins in the open middle channel.
set pin_layer M5
set pin_pitch_tracks 3
set pin_edge_margin 4.0
set pin_groups {
    {hid_data*}
    {hid_valid hid_slot* hid_beat* iss_* ups_*}
    {clk rst_n scan_en scan_in* scan_out*}
    {wld_data*}
    {wld_valid wld_neuron* wld_word* act_* drn_valid drn_ready drn_last}
    {drn_data*}
}

# TAPS
# Row pieces shorter than two strap pitches can miss every VSS strap, so they are removed.
set tap_distance 25
set row_min_width 10.8

# POWER GRID
set supply_pin_layer M6
set strap_pitch 5.4

# SCAN
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# The chains are stitched again on the clock leaves in windows of at least this many flops
# (flow/scripts/scan_order.tcl).
set scan_window_flops 64

# PLACEMENT
# The cells fill about a quarter of the free rows. A target density of 0.55 keeps the adder
# trees compact between the bank columns and leaves room for the tree, hold and repair buffers.
set place_density 0.55
set flow_free_ports {scan_en}
set signal_layers M2-M6
set clock_layers M4-M6

# CLOCK TREE
# Leaves whose registers see more than clock_leaf_slew at SS on placement parasitics are split.
# The gates and leaves are then delayed towards the arrival that clock_target_quantile of the
# leaves reach.
set clock_balance_clock clk
set clock_leaf_slew 45
set clock_leaf_size 8
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_macro_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_target_quantile 0.9
set clock_leaf_tolerance 15

# HOLD REPAIR
# On the release 1.0 slice, the placement estimate read hold at FF above sign-off's extraction
# by at most 5.4 ps on 95% of the 4,334 endpoints under 40 ps, 9.3 ps on 97% and 31.7 ps at
# worst, and the global-route estimate by 6.1, 9.8 and 28.9 ps (scripts/hold_gap.py). The worst
# lie in the down lane, where the gated and ungated trunks part at the root and read about
# 25 ps further apart once routed. The margins cover 97% of the endpoints, and the repair on
# sign-off's parasitics (flow/ffn_slice/eco.tcl) takes the rest.
set hold_cells {HB4xp67_ASAP7_75t_R}
set cts_hold_margin 10
set global_route_hold_margin 10
