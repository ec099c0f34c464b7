# Flat timing reads both levels' netlists at once, so the partitions' own crossings between clk_ring
# and their channel clock need the exceptions that the partition's constraints give them.
source constraints/mcfe_top.sdc

# A partition's reset pins are asynchronous and reach only its reset synchronizers, and its
# constraints take no hold check on them, so the top's reset ports keep none into those first stages.
set partition_reset_stages [get_pins {u_chan*/u_rst_ch/first_stage*/D u_chan*/u_rst_ring/first_stage*/D}]
set_false_path -hold -from [get_ports {rst_ch*_n rst_ring_n}] -to $partition_reset_stages

# partition crossings
if {$mode eq "func"} {
  foreach n $channels {
    # held ring words into the channel domain, as the partition bounds them
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_ch$n]
    # same paths as above, where the four-phase handshake meets hold
    set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_ch$n]
    # acknowledge and read word back to the ring side
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_ch$n] -to [get_clocks clk_ring]
    # same paths as above
    set_false_path -hold -from [get_clocks clk_ch$n] -to [get_clocks clk_ring]
  }
} else {
  # The partition keeps its synchronizers out of the chains and does not time their first stages
  # for hold in shift, since their contents are unused there.
  set partition_first_stages [get_pins {u_chan*/*sync*/first_stage*/D}]
  set_max_delay 10000 -ignore_clock_latency -to $partition_first_stages
  # same pins as above
  set_false_path -hold -to $partition_first_stages
}
