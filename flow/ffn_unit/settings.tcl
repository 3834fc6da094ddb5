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
set strip_height 30.0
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
set top_strap_pitch 10.8
# V6 cuts at pdngen's default pitch break the spacing rule of the via deck.
set v6_cut_pitch {0.34 0.08}

# SCAN
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# PLACEMENT
set place_density 0.55
set signal_layers M2-M7
set clock_layers M4-M7

# REPORTS
set picker_loop_cells {u_picker/* u_neuron_queue/*}

# SPARE CELLS
# Two groups for the later ECOs, one beside the picker and one beside the
# register file. Inputs are tied low and no spare is a flop.
set spare_anchors {picker *u_picker* registers *u_registers*}
set spare_mix {NAND2x1 6 NOR2x1 6 INVx1 6 BUFx2 4 AND2x2 2 OR2x2 2 AOI21x1 2 XOR2x1 2}
