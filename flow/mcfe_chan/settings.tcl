# floorplan
set core_site asap7sc7p5t
set core_utilization 0.52
set core_aspect [expr {127.0 / 64.0}]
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

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# placement
set place_density 0.65
set port_max_slew 100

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
