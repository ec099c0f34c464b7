# floorplan
set core_site asap7sc7p5t
set core_utilization 0.52
# core of the frozen RTL's synthesis (4,177.5 um2) at 52%, kept for later changes, since one row more or
# less moves the outline off its goal and the channels between partitions off their width
set core_sites 2335
set core_rows 236
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set edge_keepout_depth 2.0
set edge_keepout_fill 20

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 1.0

# power grid
set supply_pin_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# routing; M1 carries only the cells' pins, and nothing goes above M5
set signal_layers M2-M5
set clock_layers M4-M5
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2}
set route_setup_allowance 30
set route_time_limit 3600
set antenna_diode ""

# placement
set place_density 0.65
set port_max_slew 100

# clock tree
# The platform's clock wire estimate is 51 ohm/um, while the tree's upper wires run on M5 at 19.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
# aimed at the slow corner, so that the typical corner's 60 ps limit at clock pins holds with room
set clock_max_slew 60

# timing repair after the tree; shift times every clock on one waveform, so its crossings need hold too
set hold_modes shift
set setup_margin 10
set hold_margin 10
set hold_buffer_percent 20
set hold_area_cap_pct 8

# fill
# each threshold needs its own fillers, whose implant matches the cells beside them
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# scan
set scan_chains 4
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_cell DLLx1_ASAP7_75t_R
set sync_modules {mcfe_sync* mcfe_reset_sync*}
set flow_free_ports {scan_en}
set scan_domain_order {clk_ch clk_ring}
set scan_tail {clk_ring 3}
set scan_band_height 2.0

# spares
# groups on a 30 um grid, and one more for any register left beyond 22 um, so that legalization keeps
# every register within 25 um of a group
set spare_pitch 30.0
set spare_reach 22.0
