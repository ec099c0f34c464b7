set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

proc edge_span {edge from to length} {
    format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]
}

# east edge: controller port, write data to the north, read data to the south, descriptors and clock between
set_io_pin_constraint -pin_names [port_names {mc_wd_*}] -region [edge_span right 0.56 0.99 $height]
set_io_pin_constraint -pin_names [port_names {mc_req_* clk_ch rst_ch_n}] -region [edge_span right 0.44 0.56 $height]
set_io_pin_constraint -pin_names [port_names {mc_rd_*}] -region [edge_span right 0.01 0.44 $height]

# west edge: write buffer to the north, read buffer to the south, as on the east edge
set_io_pin_constraint -pin_names [port_names {wb_*}] -region [edge_span left 0.58 0.99 $height]
set_io_pin_constraint -pin_names [port_names {dq_* cr_*}] -region [edge_span left 0.42 0.58 $height]
set_io_pin_constraint -pin_names [port_names {rb_*}] -region [edge_span left 0.01 0.42 $height]

# The ring and the scan chains run from partition to partition down the stack, so their pins
# take the same span on the north and south edges.
set_io_pin_constraint -pin_names [port_names {ring_in_* clk_ring rst_ring_n scan_en scan_in*}] -region [edge_span top 0.10 0.30 $width]
set_io_pin_constraint -pin_names [port_names {ring_out_* scan_out*}] -region [edge_span bottom 0.10 0.30 $width]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout -min_distance 1 -min_distance_in_tracks
