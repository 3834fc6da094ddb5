# CLOCK GATES
# Each clock gate is copied once for every clock_gate_cluster of its registers.
set clock_gate_cluster 12
set clock_gate_master ICGx4_ASAP7_75t_L
# The tree builder clusters the gate copies as macro sinks, by default in groups of 4 within a
# diameter that it sets from the die (514 um at the top). On the third routed top such leaves
# reached gate copies 113 um apart, and one BUFx8 leaf that drove copies of the result stage's
# gates took 126.6 ps at SS. A copy's clock pin takes 2.13 fF, so 4 of them load a leaf about as
# much as the 16 registers of a register leaf, and they are held to the registers' diameter.
set clock_gate_leaf_size 4
set clock_gate_leaf_diameter 20

# SLICE SPINE
# Each spine stage sits this far above its slice pin, in the strip's first rows.
set clock_spine_buffer BUFx16f_ASAP7_75t_L
set clock_spine_offset 4.0

# GATE ENABLES
# A shared enable gets a buffer for every group of this many gate copies.
set clock_enable_fanout 6
set clock_enable_buffer BUFx12f_ASAP7_75t_L

# LEAF SPAN
# A clock net whose registers span more than this (half perimeter of their box) is cut in two,
# and the second half gets a copy of the net's driver (flow/scripts/top_clock_repair.tcl). At
# 30 um, under the predictor SRAM where the routes crowd, a gate copy whose four registers
# spanned 28 um read 63.1 ps at SS on the global routes.
set clock_leaf_span 20

# CLOCK SLEW
# At global route, drivers in the clock network whose register, gate or SRAM clock pins see more
# than this at SS are sized up where that helps (flow/scripts/top_clock_repair.tcl).
set clock_slew_limit_routed 45

# PORT REGISTERS
# Port leaves more than this below the latest port leaf are delayed, as in the slice.
set clock_port_tolerance 10
