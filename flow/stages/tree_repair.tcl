source flow/stages/load.tcl
add_modes $hold_modes
load_parasitics

# slew and load behind the tree, then setup at the slow corner
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired at every corner of every mode. The cells that this adds are counted against the
# level's cap on hold-buffer area.
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "tree repair: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added by hold repair"

detailed_placement
check_placement -verbose

run_hook tree_repair
save_stage
