source flow/stages/load.tcl

# slew and load, which also builds the scan enable's buffer tree
estimate_parasitics -placement

# Outputs get a slew limit of their own, so that a port that a far register drives is buffered
# before the top sees its edge.
set_max_transition $port_max_slew [all_outputs]
repair_design

# setup at the slow corner
repair_timing -setup
global_connect

run_hook repair
save_stage
