include = "signoff/mcfe_top.limits.toml"
design = "designs/mcfe_top.json"
patience = 3

[files]
synth = "build/mcfe_top/synth.v"
def = "build/mcfe_top/final.def"
gds = "build/mcfe_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcfe_top.sdc"]

# The locked entry for the controller ports names them ch?_*, which matches no port because the
# sign-off command takes only * as a wildcard. This entry gives the same budget to each channel.
[[timing.port]]
name = ["ch0_*", "ch1_*", "ch2_*", "ch3_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "mcfe_chan"
lef = "build/mcfe_chan/views/mcfe_chan.lef"
gds = "build/mcfe_chan/final.gds"
lib = { slow = "build/mcfe_chan/views/mcfe_chan_slow.lib", typical = "build/mcfe_chan/views/mcfe_chan_typical.lib", fast = "build/mcfe_chan/views/mcfe_chan_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
