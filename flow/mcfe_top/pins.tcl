set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}

proc span {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}

# west edge: request flits above the middle, response flits below it, on the
# span that the floorplan left free of bias SRAMs
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [port_names {lnk_rx_* clk_link rst_link_n}] \
    -region [span left $middle [expr {$middle + $link_port_span / 2.0}]]
set_io_pin_constraint -pin_names [port_names {lnk_tx_*}] \
    -region [span left [expr {$middle - $link_port_span / 2.0}] $middle]

# east edge: each controller port and its clock over its own partition
foreach name $partition_names n {0 1 2 3} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set low [expr {double([$box yMin]) / $dbu + 1.0}]
    set high [expr {double([$box yMax]) / $dbu - 1.0}]
    set_io_pin_constraint -pin_names [port_names [list ch${n}_* clk_ch$n rst_ch${n}_n]] -region [span right $low $high]
}

# the ring enters at the north, passes the top node and then the partitions
# from u_chan0 down, and leaves at the south, and scan takes the same way
set west_half [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [port_names {ring_in_* clk_ring rst_ring_n scan_en scan_in*}] \
    -region [span top 2.0 $west_half]
set_io_pin_constraint -pin_names [port_names {ring_out_* scan_out*}] \
    -region [span bottom 2.0 $west_half]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks
