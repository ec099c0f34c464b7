# floorplan
set core_site asap7sc7p5t
set core_utilization 0.53
# core of the frozen RTL's synthesis at 53% beside the partition stack and 1.3 to 1, kept for later
# changes, since a synthesis a few tenths of a percent larger moves it by a placement grid step
set core_width 245.808
set core_height 319.680
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

set partition_master mcfe_chan
set partition_names {u_chan0 u_chan1 u_chan2 u_chan3}
set partition_channel_max 12.0
set partition_channel_min 4.32
set partition_east_gap 5.4
set partition_west_gap 4.32
set sram_master fakeram_256x64
set regfile_master fakeregfile_64x64
set regfile_channel 4.32
# tapcell cuts the rows again with a 2 um halo, so a smaller one here would
# leave slivers beside every macro
set macro_halo 2.16
set row_min_width 14.0
# depth of the channels east of the partitions' west edge that the placer may fill
set channel_reach 40.0
set hard_blocks [list $partition_master]
# regfiles keep their pins on the west edge, and the bias SRAMs turn theirs east
set macro_orientations {MX MY}
set placement_grid_x 0.432
set placement_grid_y 2.16

# pins
set link_pin_pitch 0.1
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 2.0

# power grid
set supply_pin_layer M7
set rail_width 0.018
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 2.0
set m6_offset_step 0.108
set m6_via_clearance 0.1
set m7_strap_width 0.544
set m7_strap_pitch 10.8

# routing; M1 carries only the cells' pins, and M6 and M7 also cross the partitions
set signal_layers M2-M7
set clock_layers M4-M7
# M4 and M5 take the escapes of the partition and regfile pins, so they keep more room
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.3 M6 0.2 M7 0.2}
set route_setup_allowance 30
set route_time_limit 7200
set antenna_diode ""

# placement
set place_density 0.62
# each band's channel-side crossing cells are fenced in a box of this height
set fence_height 23.76
set fence_density 0.6
set port_max_slew 100

# clock tree
# the platform's clock wire estimate is 51 ohm/um, while the tree's upper wires run on M5 and above
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_slew 60
# clk_link reaches most of its registers through the RTL's ICGx1 gates, whose delay and edge set its
# insertion; the channel clocks' top trees are balanced to the partitions' own and keep theirs
set clock_gate_cell ICGx2_ASAP7_75t_R
set clock_gate_clocks {clk_link}
# one buffer for each row of memories on a clock, balanced into the register tree
set memory_clock_buffer BUFx6f_ASAP7_75t_L
# buffers in front of a partition's clock pin, up to the mean arrival at the top's registers
set block_clock_buffer BUFx4f_ASAP7_75t_L
set block_clock_buffers_max 8
set block_clock_tolerance 10

# timing repair after the tree
# shift times all six clocks on one waveform, which makes every chain crossing
# between domains a hold path to repair
set hold_modes shift
set setup_margin 10
# Hold at the link input ports falls by about 5 ps from the global routes to the extracted layout, as
# the tree's arrivals that their budgets count from move with the routed wires, so the top repairs
# with 15 and the ECO restores what routing takes.
set hold_margin 15
set hold_buffer_percent 20
set hold_area_cap_pct 10

# fill
# the top mixes both thresholds, and each needs fillers of its own implant
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# scan
set scan_chains 4
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_cell DLLx1_ASAP7_75t_R
set sync_modules {mcfe_sync* mcfe_reset_sync*}
set flow_free_ports {scan_en}
set scan_domain_order {clk_link clk_ch0 clk_ch1 clk_ch2 clk_ch3 clk_ring}
set scan_tail {clk_ring 3}
set scan_band_height 2.0

# spares
# groups on a 30 um grid, and one more for any register left beyond 22 um, so that legalization keeps
# every register within 25 um of a group
set spare_pitch 30.0
set spare_reach 22.0
