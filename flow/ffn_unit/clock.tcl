# CLOCK GATES
# Each clock gate is copied once for every clock_gate_cluster of its registers.
set clock_gate_cluster 12
set clock_gate_master ICGx4_ASAP7_75t_L

# SLICE SPINE
# Each spine stage sits this far above its slice pin, in the strip's first rows.
set clock_spine_buffer BUFx16f_ASAP7_75t_L
set clock_spine_offset 4.0

# GATE ENABLES
# A shared enable gets a buffer for every group of this many gate copies.
set clock_enable_fanout 6
set clock_enable_buffer BUFx12f_ASAP7_75t_L
