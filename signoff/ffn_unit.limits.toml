kind = "block"
kit = "asap7"
cells = 34000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "tok_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 1.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_cycles_per_token"
max = 128

# Outline fixed at RTL freeze: 473.904 x 321.840 um
[[goal]]
figure = "die_area_um2"
min = 152520
max = 152522
