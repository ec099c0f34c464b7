# power and static IR at full load, in the part of the all-read run where channel 0 alone takes every request
include = "signoff/mcfe_chan.toml"

[power]
workload = "test=allread,seed=3"
from_ns = "full_chan_from_ns"
to_ns = "full_chan_to_ns"
