# The picker of the B0 stepping. Its sources are the patched copy that make eco-a writes, and
# its databases come from the physical ECO on the base's.
design = "designs/ffn_unit_eco_a.json"

[files]
synth = "build/ffn_unit_eco_a/synth.v"
odb = "build/ffn_unit_eco_a/final.odb"
gds = "build/ffn_unit_eco_a/final.gds"

# The base measures 384 conflict stall cycles on the same tokens.
[[goal]]
figure = "bench_conflict_stall_cycles"
max = 383

# The physical ECO starts from the base's routed database, which its stage copies beside its
# results. It rebuilds the cones of the picker's changed registers and of tail_shift, so picker
# cells are added and swept there, while spares change only their pins.
[frozen]
start = "build/ffn_unit_eco_a/start.odb"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["u_picker/*"]
reason = "ECO A adds the picker's new gates (u_picker/eco_a*) and removes the picker gates that no longer drive anything"

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400
