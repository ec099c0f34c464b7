set design $::env(DESIGN)
set out $::env(SYNTH_NETLIST)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# libraries, macros last
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# registers stay as the RTL names them, with the same polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# synchronisers keep their module, so that later steps can find their stages
if {[info exists ::env(KEEP_MODULES)] && $::env(KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$::env(KEEP_MODULES)
}

# sources
foreach macro $::env(MACROS) {
    read_rtl -blackbox $macro
}
read_rtl -top $design {*}$::env(RTL_FILES)

# constraints of the main mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SDC_FILE)

# instantiated clock gates stay, even where the enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# the inner stages guide the equivalence check
file delete -force $::env(STAGES_DIR)
synthesize -stages $::env(STAGES_DIR)

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $out
