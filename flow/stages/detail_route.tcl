source flow/stages/load.tcl

# The router continues from the global routes saved in the database.
detailed_route -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt -droute_time_limit $route_time_limit
puts "detail route: [router_violations $::env(REPORT_DIR)/detail_route_drc.rpt] violations"

run_hook detail_route
save_stage

# Extraction drops the router's patches, so it follows the save.
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef [file rootname $::env(OUT_DB)].spef
