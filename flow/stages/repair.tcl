source flow/stages/load.tcl

# A buffer on every data port, so that the top meets one known load and driver at each pin and
# sign-off finds no port that enters logic directly.
buffer_ports -inputs -outputs

# Later repairs would take some of these buffers out again, so the short nets between them and the
# ports are kept as they are.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts "repair: $kept port nets kept with their buffers"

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
