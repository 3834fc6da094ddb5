design = "design.json"

[files]
synth = "build/ffn_unit/synth.v"
odb = "build/ffn_unit/$stage.odb"
gds = "build/ffn_unit/final.gds"
