include = ["signoff/ffn_unit.limits.toml", "signoff/ffn_unit.$variant.toml"]
name = "ffn_unit-$variant"

# The revision (base, eco_a or eco_b) names its design file, databases and own targets. The
# routed slice's views serve every revision, and CI names the placed slice's views instead.
# The base's routed database before the ECO repair is timed as stage = "routed".
[vars]
variant = "base"
slice_views = "build/ffn_slice/abstract"
stage = "final"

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
lef = "$slice_views/ffn_slice.lef"
gds = "$slice_views/ffn_slice.gds"
lib = { slow = "$slice_views/ffn_slice_SS.lib", typical = "$slice_views/ffn_slice_TT.lib", fast = "$slice_views/ffn_slice_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis and scan_out is tied low in the RTL"

# UNUSED INPUTS
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the AHB-Lite slave takes single accesses only: a transfer starts on htrans[1], and the burst and protection attributes are not used (Interface specification, section Top-level ports)"

# CROSSINGS
# The AHB-Lite bridge crosses by a four-phase request and acknowledge, with the address, write
# data and direction held while the request is high (Design plan, section Crossings).
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_bridge_core.ack", "u_registers.irq_core", "u_reset.core_ready"]
reason = "the bridge's request and acknowledge, core-ready and the registered irq OR, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_rst_sync.meta"]
reason = "the core reset input, synchronized into clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset.u_hresetn_sync.meta"]
reason = "the fabric reset, synchronized into clk for the core's half of the bridge"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_reset_n"]
reason = "the core reset, synchronized into hclk for the slave's half of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.access_wdata", "u_ahb_slave.access_addr", "u_ahb_slave.access_write"]
reason = "held while the request is high and sampled in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.read_data"]
to = ["u_ahb_slave.hrdata"]
reason = "held while the acknowledge is high and sampled in hclk only after the synchronized acknowledge"

# MODES
[[mode]]
name = "func"
sdc = ["flow/ffn_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ffn_unit.shift.sdc"]

# PORTS WITHOUT A LOCKED BUDGET
# Scan ports face the tester through the chain's own clock, and the resets and
# static inputs need only a driver.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "hclk", "rst_n", "scan_en", "test_mode"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_ns = [0.0, 0.90]
driver = "BUFx4_ASAP7_75t_R"

# The stream and bus budgets of functional mode hold in shift mode too.
[[timing.port]]
name = ["tok_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wgt_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
