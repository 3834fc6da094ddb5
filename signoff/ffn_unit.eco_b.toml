# Revision B carries A's picker and adds CAP_OVERFLOW. Its sources are the patched copy that
# make eco-b writes, and its databases come from the metal-only change on A's.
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

# B is a change of metal and vias on A's layout. Its gates and registers are spares of A's
# database, which the stage copies beside its results, joined by routing alone, so no cell
# may be added, removed, moved or resized. Its routing changes M1 to M7 and V1 to V6 (the
# detailed router reroutes neighbours of the changed nets too), so only the layers above the
# top's routing stay as A has them.
[frozen]
start = "build/ffn_unit_eco_b/start.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "revision B follows A's base layers, so it may change only the metal and via layers that its routing needs"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0
