include = "signoff/mcfe_chan.limits.toml"
design = "designs/mcfe_chan.json"

[files]
synth = "build/mcfe_chan/synth.v"
def = "build/mcfe_chan/final.def"
gds = "build/mcfe_chan/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcfe_chan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcfe_chan.sdc"]

# port budgets, derived in the specification's port budget section
[[timing.port]]
name = ["wb_ren", "wb_raddr*", "rb_we", "rb_waddr*", "rb_wdata*"]
modes = ["func"]
output_ns = [-0.07, 0.588]
load_ff = 5.0

[[timing.port]]
name = ["dq_*", "wb_*", "rb_*", "cr_*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk_*", "rst_*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["wb_ren", "wb_raddr*", "rb_we", "rb_waddr*", "rb_wdata*"]
modes = ["shift"]
output_ns = [-0.07, 4.0]
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 3 passes from clk_ch to clk_ring"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_ch_n"]
to = ["u_rst_ch.first_stage"]
reason = "the channel reset pin is asynchronous and reaches only its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.first_stage"]
reason = "the ring reset pin is asynchronous and reaches only its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_ch.rst"]
reason = "the ring side of the register node sees the channel domain's reset through its own synchronizer, so that it answers 0 while the target is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.request"]
reason = "four-phase request and acknowledge levels of the register node"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_write", "u_ring_node.hold_wdata", "u_ring_node.hold_addr", "u_ring_node.acknowledge_data"]
reason = "access words held stable by the four-phase handshake and taken only after the synchronized request or acknowledge changes"
