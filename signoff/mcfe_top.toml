include = "signoff/mcfe_top.limits.toml"
design = "designs/mcfe_top.json"
patience = 3

[files]
synth = "build/mcfe_top/synth.v"
def = "build/mcfe_top/final.def"
gds = "build/mcfe_top/final.gds"

# buffers 4 GB apart, read at the same offsets, are held to the stated rate
[[goal]]
figure = "bench_alias_read_gbps"
min = 51.0

[[mode]]
name = "func"
sdc = ["constraints/mcfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcfe_top.sdc"]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch wherever a top scan chain passes from one clock to another"

# clock-domain crossings
# The scan entry comes first, because the first entry that matches takes a crossing: the chains are
# stitched by place, so a chain can end on a Gray pointer or a FIFO word, whose own entry would then
# claim its path to scan_out.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_chan*.scan_in", "scan_out"]
reason = "scan chain outputs and the partitions' scan inputs, which move data only in shift mode, where every clock is timed on one waveform; the chains are stitched by place, so a flop of any clock, the top's scan_in or a partition's scan_out can end a chain or feed a partition's chain, and in func such a path carries no data"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_link_reset.first_stage", "g_band[*].u_xing.u_link_reset.first_stage", "g_band[*].u_xing.u_link_reset_at_chan.first_stage"]
reason = "the link reset pin is asynchronous and reaches only its synchronizers, one in each clock that it resets"

[[crossing]]
scheme = "reset"
from = ["rst_ch*_n"]
to = ["g_band[*].u_xing.u_chan_reset.first_stage", "g_band[*].u_xing.u_chan_reset_at_link.first_stage"]
reason = "each channel reset pin is asynchronous and reaches only the synchronizers of its crossing unit, one in each clock"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.first_stage"]
reason = "the ring reset pin is asynchronous and reaches only its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_ch*_n", "rst_ring_n"]
to = ["u_chan*.rst_ch_n", "u_chan*.rst_ring_n"]
reason = "a partition synchronizes its reset pins inside, which the partition's own run judges"

[[crossing]]
scheme = "synchroniser"
from = ["g_band[*].u_xing.link_half_rst", "g_band[*].u_xing.chan_half_rst", "u_link_reset.rst"]
reason = "a crossing unit's half resets, and the link reset into the ring node, cross as levels through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["g_band[*].u_xing.u_desc_fifo.wr_gray", "g_band[*].u_xing.u_desc_fifo.rd_gray", "g_band[*].u_xing.u_completion_fifo.wr_gray", "g_band[*].u_xing.u_completion_fifo.rd_gray", "g_band[*].u_xing.u_free_fifo.wr_gray", "g_band[*].u_xing.u_free_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["g_band[*].u_xing.u_response.flush_wait", "u_ring_node.request", "u_ring_node.acknowledge"]
reason = "flush level of the link reset, and the four-phase request and acknowledge levels of the register node"

[[crossing]]
scheme = "qualified"
from = ["g_band[*].u_xing.u_desc_fifo.g_word[*].value", "g_band[*].u_xing.u_completion_fifo.g_word[*].value", "g_band[*].u_xing.u_free_fifo.g_word[*].value"]
reason = "FIFO words, written before the Gray pointer that makes them visible and read only behind the synchronized pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_write", "u_ring_node.hold_wdata", "u_ring_node.hold_addr", "u_ring_node.acknowledge_data"]
reason = "access words held stable by the four-phase handshake and taken only after the synchronized request or acknowledge changes"
