# power and static IR at full load, in the part of the all-read run where the link runs at its full rate
include = "signoff/mcfe_top.toml"

[power]
workload = "test=allread,seed=3"
from_ns = "full_link_from_ns"
to_ns = "full_link_to_ns"
