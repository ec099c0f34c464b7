source flow/stages/load.tcl

# outline, rows and keep-outs of the level
source flow/$design/floorplan.tcl
if {![llength [[ord::get_db_block] getTrackGrids]]} {
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# well taps, also at the row ends
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/$design/pins.tcl

run_hook floorplan
save_stage
