source flow/stages/load.tcl

# constraints of one mode as the chiplet reads them, with the tree's propagated clocks
write_sdc -no_timestamp -digits 3 $::env(OUT_SDC)
puts "handoff: [file tail $::env(OUT_SDC)] for $session_mode"

# the netlist once, without taps and fill
if {[info exists ::env(OUT_NETLIST)]} {
    write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(OUT_NETLIST)
    puts "handoff: [file tail $::env(OUT_NETLIST)]"
}

# The kit has one set of extraction rules, which the slow, typical and fast corners all read. The
# flow's own extraction leaves the cuts without resistance, so the hand-off takes the kit's via
# resistances (kilohms in its wire settings, ohms in the database) before extracting, as the
# sign-off does.
if {[info exists ::env(OUT_SPEF)]} {
    set tech [ord::get_db_tech]
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    set cuts 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                error "handoff: no cut layer $name in the database"
            }
            $layer setResistance [expr {$kilohms * 1000.0}]
            incr cuts
        }
    }
    close $channel
    if {$cuts == 0} {
        error "handoff: no via resistance in the kit's wire settings"
    }
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(OUT_SPEF)
    puts "handoff: [file tail $::env(OUT_SPEF)], $cuts cut layers with resistance"
}
