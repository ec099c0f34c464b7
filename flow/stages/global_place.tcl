source flow/stages/load.tcl

# a level's own fences or guides
if {[file exists flow/$design/global_place.tcl]} {
    source flow/$design/global_place.tcl
}

global_placement -timing_driven -density $place_density

run_hook global_place
save_stage
