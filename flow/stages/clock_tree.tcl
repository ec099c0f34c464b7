source flow/stages/load.tcl
load_parasitics

# one tree for each clock, clk_ch and clk_ring in the partition
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# Port budgets count from the tree's mean arrival from here on, so the constraints are read again.
mark_clock_tree
read_constraints

estimate_parasitics -placement
detailed_placement
check_placement -verbose
report_clock_latency -digits 1
report_clock_skew -digits 1

run_hook clock_tree
save_stage
