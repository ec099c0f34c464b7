foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IN_DEF)

# The kit has one set of extraction rules, which the slow, typical and fast corners all read. The
# flow's own extraction leaves the cuts without resistance, so the hand-off takes the kit's via
# resistances (kilohms in its wire settings, ohms in the database) before extracting, as the
# sign-off does.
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

# The router's own extractor gave the top's paths shorter wire delays than the sign-off's extraction
# (4.6 ps of setup at SS), and its SPEF keeps '/' in names as well as the divider, which OpenSTA
# misreads, so the hand-off extracts here as the sign-off does.
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(OUT_SPEF)
puts "handoff: [file tail $::env(OUT_SPEF)], $cuts cut layers with resistance"
