source flow/stages/load.tcl

# constraints of one mode as the chiplet reads them, with the tree's propagated clocks
write_sdc -no_timestamp -digits 3 $::env(OUT_SDC)
puts "handoff: [file tail $::env(OUT_SDC)] for $session_mode"

# the netlist once, without taps and fill
if {[info exists ::env(OUT_NETLIST)]} {
    write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(OUT_NETLIST)
    puts "handoff: [file tail $::env(OUT_NETLIST)]"
}
