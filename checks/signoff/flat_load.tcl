set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc finish {name} {
    if {$::failures} {
        puts "FAIL $name: $::failures failures"
        exit 1
    }
    puts "pass $name"
    exit 0
}

# the level's parasitics lie beside its database once it is routed. before that, the netlist step
# leaves an estimate from the placement, which a check accepts only when asked to.
set level_spef [file rootname $::env(LEVEL_DB)].spef
set parasitics extracted
if {![file exists $level_spef]} {
    set level_spef [file join $::env(CHECK_DIR) estimated.spef]
    set parasitics "estimated from placement"
    if {![info exists ::env(CHECK_ESTIMATES)] || $::env(CHECK_ESTIMATES) ne "1"} {
        puts "FAIL $design has no extracted parasitics beside $::env(LEVEL_DB)"
        exit 1
    }
}

# one corner a session, so that every view and arrival is that corner's own
foreach lib $::env(CHECK_LIBS_[string toupper $corner]) {
    read_liberty $lib
}
read_verilog $::env(LEVEL_NETLIST)
set blocks {}
foreach {master netlist spef} $::env(BLOCK_VIEWS) {
    if {![file exists $spef]} {
        puts "FAIL partition $master has no extracted parasitics in $spef"
        exit 1
    }
    read_verilog $netlist
    dict set blocks $master $spef
}
link_design $design

read_spef $level_spef
set block_instances {}
dict for {master spef} $blocks {
    foreach inst [get_cells -filter "ref_name == $master"] {
        read_spef -path [get_full_name $inst] $spef
        lappend block_instances [get_full_name $inst]
    }
}

# Port budgets count from the tree's mean arrival once the level has a tree, so the constraints are
# read after the parasitics, which that arrival needs.
set channel [open [file join $::env(CHECK_DIR) clock_tree_built]]
set clock_tree_built [string trim [read $channel]]
close $channel
# flat timing takes both levels' exceptions from a set of its own
set flat_sdc $::env(SDC_FILE)
if {[info exists ::env(FLAT_SDC_FILE)]} {
    set flat_sdc $::env(FLAT_SDC_FILE)
    if {![file exists $flat_sdc]} {
        puts "FAIL no flat constraints $flat_sdc"
        exit 1
    }
}
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

puts "loaded: $design, $mode at $corner, [llength $block_instances] partition copies, $parasitics parasitics, [file tail $flat_sdc]"
