source flow/stages/load.tcl

# the netlist of the database, without taps and fill, which have no function
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(OUT_NETLIST)

# The RTL ties the scan outputs to 0, so the compared copy keeps their nets as plain wires.
set channel [open $::env(OUT_NETLIST)]
set text [read $channel]
close $channel
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set removed [regsub -all "\[\\s,\]*\\m$scan_out_port\\M" $header "" header]
set body [string range $text [expr {$header_end + 1}] end]
set declared [regsub "output (\\\[\[^\]\]*\\\] )?$scan_out_port;" $body "wire \\1$scan_out_port;" body]
if {$removed != 1 || $declared != 1} {
    error "netlist: $scan_out_port found $removed times in the port list and $declared times as an output"
}
set channel [open $::env(OUT_COMPARED) w]
puts -nonewline $channel "$header$body"
close $channel
puts "netlist: [file tail $::env(OUT_NETLIST)] and [file tail $::env(OUT_COMPARED)] without $scan_out_port"
