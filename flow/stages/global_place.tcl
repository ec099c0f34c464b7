source flow/stages/load.tcl

global_placement -timing_driven -density $place_density

run_hook global_place
save_stage
