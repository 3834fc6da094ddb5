include = "signoff/ffn_slice.limits.toml"
design = "designs/ffn_slice.json"

[files]
synth = "build/ffn_slice/synth.v"
odb = "build/ffn_slice/final.odb"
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
