source flow/stages/load.tcl

# every gap in the rows filled, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose

run_hook final
save_stage

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef [file rootname $::env(OUT_DB)].spef
