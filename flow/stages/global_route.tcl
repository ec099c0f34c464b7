source flow/stages/load.tcl
add_modes $hold_modes

# capacity left on each layer for the router
foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# A route that ends with overflow stops the flow here, before detailed routing.
global_route -congestion_report_file $::env(REPORT_DIR)/global_route_congestion.rpt

# setup and hold on the routes' wires, then a second route over the cells that repair moved
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORT_DIR)/global_route_congestion.rpt

# antennas, where the kit has rules for them
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas $antenna_diode
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    set antennas [check_antennas]
}
puts "global route: $antennas antenna violations"

# Detailed routing starts only once the estimate on the routes nearly meets setup at the slow corner.
estimate_parasitics -global_routing
set slack [worst_slack -max -corner [lindex $corners 0]]
puts "global route: setup slack [format %.1f $slack] at [lindex $corners 0]"
if {$slack < -$route_setup_allowance} {
    error "global route: setup slack [format %.1f $slack] is more than $route_setup_allowance short, so detailed routing is not started"
}

run_hook global_route
save_stage
