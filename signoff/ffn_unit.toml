include = "signoff/ffn_unit.limits.toml"
design = "design.json"

[files]
synth = "build/ffn_unit/synth.v"
odb = "build/ffn_unit/final.odb"
gds = "build/ffn_unit/final.gds"

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# The slice is hardened once and placed four times.
[[macro]]
name = "ffn_slice"
lef = "build/ffn_slice/abstract/ffn_slice.lef"
gds = "build/ffn_slice/final.gds"
lib = { slow = "build/ffn_slice/abstract/ffn_slice_SS.lib", typical = "build/ffn_slice/abstract/ffn_slice_TT.lib", fast = "build/ffn_slice/abstract/ffn_slice_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis and scan_out is tied low in the RTL"
