source flow/stages/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

run_hook detail_place
save_stage
