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
