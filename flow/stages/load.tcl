set design $::env(DESIGN)
set stage $::env(STAGE)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
source flow/$design/settings.tcl

proc run_hook {name} {
    set hook [file join $::env(HOOK_DIR) $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

proc save_stage {} {
    write_db $::env(OUT_DB)
    write_def [file rootname $::env(OUT_DB)].def
}

# netlist for the first stage, the last database after that
if {$::env(IN_DB) eq ""} {
    read_verilog $::env(SYNTH_NETLIST)
    link_design -hier $design
} else {
    read_db $::env(IN_DB)
}

# A flow session leaves the scan enable free of case analysis, so that its tree is built and its paths
# are timed. A report names its mode and keeps that mode's constants.
read_sdc $::env(SDC_FILE)
if {![info exists ::env(SIGNOFF_MODE)]} {
    foreach port $flow_free_ports {
        unset_case_analysis [get_ports $port]
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

run_hook load
