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
