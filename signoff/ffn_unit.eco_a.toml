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
# results. It rebuilds the cones of the picker's changed registers and of tail_shift. Its new
# gates are added cells, which only the placement of start cells and the clock tree could see,
# and it touches no clock cell. The exception therefore names the nine picker gates that it
# removes, as the check prints them, and nothing else: the check fails on a name that matches
# no change, and on any other cell that moves or goes.
[frozen]
start = "build/ffn_unit_eco_a/start.odb"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["u_picker._161_", "u_picker._162_", "u_picker._163_", "u_picker._164_", "u_picker._174_",
    "u_picker._175_", "u_picker._176_", "u_picker._177_", "u_picker._181_"]
reason = "ECO A removes these picker gates, which drive nothing once the new cones are in (eco/eco_a_points.txt)"

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400
