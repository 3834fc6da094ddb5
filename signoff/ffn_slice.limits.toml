kind = "block"
kit = "asap7"
cells = 46000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline fixed at RTL freeze: 107.676 x 257.040 um
[[goal]]
figure = "die_area_um2"
min = 27676
max = 27678
