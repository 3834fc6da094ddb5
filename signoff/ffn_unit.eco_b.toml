# Revision B carries A's picker and adds CAP_OVERFLOW. Its sources are the patched copy that
# make eco-b writes, and its databases come from the physical ECO on A's.
design = "designs/ffn_unit_eco_b.json"

[files]
synth = "build/ffn_unit_eco_b/synth.v"
odb = "build/ffn_unit_eco_b/final.odb"
gds = "build/ffn_unit_eco_b/final.gds"

# The base measures 384 conflict stall cycles on the same tokens.
[[goal]]
figure = "bench_conflict_stall_cycles"
max = 383

# The collision run must catch a clear that wins over a set event.
[[fault]]
patch = "eco/faults/cap_overflow_clear_wins.patch"
fails = "bench"

# The physical ECO starts from A's routed database. CAP_OVERFLOW's flag and mask and the
# predictor's pulse are new flops on existing clock leaves, and the cones of irq_core and of
# register_data[3] are rebuilt in the register file.
[frozen]
start = "build/ffn_unit_eco_b/start.odb"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["u_registers/*", "u_predictor/cap_overflow*"]
reason = "ECO B adds CAP_OVERFLOW's flops, which join clock leaves of clk, and the register file's new gates (u_registers/eco_b*), and removes the register file gates that no longer drive anything"

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400
