include = "signoff/ffn_slice.limits.toml"
design = "designs/ffn_slice.json"

# The routed database before the ECO repair is timed as stage = "routed".
[vars]
stage = "final"

[files]
synth = "build/ffn_slice/synth.v"
odb = "build/ffn_slice/$stage.odb"
gds = "build/ffn_slice/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# The top's predictor SRAM is simulated with the top's RTL in the bench.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis and scan_out is tied low in the RTL"

# MODES
[[mode]]
name = "func"
sdc = ["flow/ffn_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ffn_slice.shift.sdc"]

# PORTS
# Every slice port faces a register in the top, so each side gets 400 ps of the cycle.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"
