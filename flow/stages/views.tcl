source flow/stages/load.tcl
load_parasitics

# The session holds one corner, so the view takes that corner's own clock-to-output and checks.
set corner [lindex $corners 0]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT_LIB)
puts "views: $design $corner from $stage with $parasitics wires"
