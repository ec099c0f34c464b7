set design $::env(DESIGN)
set stage $::env(STAGE)
source flow/$design/settings.tcl

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# One set of libraries for each corner. A session with several corners repairs and reports hold at all
# of them, and setup at the slow one, which is named first.
set corners slow
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIB_FILES_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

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

# The database remembers that its clocks have a tree, so that every later session reads the SDC with
# port budgets against the tree's mean arrival.
proc mark_clock_tree {} {
    set block [ord::get_db_block]
    if {[odb::dbBoolProperty_find $block clock_tree_built] eq "NULL"} {
        odb::dbBoolProperty_create $block clock_tree_built 1
    }
    set ::clock_tree_built 1
}

# A flow session times func and leaves the scan enable free of case analysis, so that its tree is built
# and its paths are timed. A report names its mode and keeps that mode's constants.
set session_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set session_mode $::env(SIGNOFF_MODE)
}
proc read_constraints {} {
    read_sdc -mode $::session_mode $::env(SDC_FILE)
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {![info exists ::env(SIGNOFF_MODE)]} {
        foreach port $::flow_free_ports {
            unset_case_analysis [get_ports $port]
        }
    }
}

# Further modes, with their own constants and a scene at each corner, so that a repair holds in all of
# them. The session's own mode stays the mode of later commands.
proc add_modes {modes} {
    foreach mode $modes {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc -mode $mode $::env(SDC_FILE)
        unset ::env(SIGNOFF_MODE)
        set_mode $mode
        if {$::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty $::env(LIB_FILES_[string toupper $corner])
        }
        set_mode $::session_mode
        puts "modes: $mode added, at [join $::corners {, }]"
    }

    # scenes made after the wires were loaded get them too
    if {[info exists ::parasitics]} {
        switch $::parasitics {
            extracted {
                foreach mode $modes {
                    foreach corner $::corners {
                        read_spef -corner ${mode}_$corner [file rootname $::env(IN_DB)].spef
                    }
                }
            }
            global_routes {
                estimate_parasitics -global_routing
            }
            placement {
                estimate_parasitics -placement
            }
        }
    }
}

# Routed stages leave their extracted SPEF beside the database, and each corner reads it. Otherwise the
# wires are estimated from the global routes or from the placement.
proc load_parasitics {} {
    if {[info exists ::parasitics]} {
        return
    }
    set spef [file rootname $::env(IN_DB)].spef
    if {[info exists ::env(SPEF_FILE)]} {
        set spef $::env(SPEF_FILE)
    }
    if {[file exists $spef]} {
        foreach corner $::corners {
            read_spef -corner $corner $spef
        }
        set ::parasitics extracted
    } elseif {[file tail [file rootname $::env(IN_DB)]] eq "global_route"} {
        estimate_parasitics -global_routing
        set ::parasitics global_routes
    } else {
        estimate_parasitics -placement
        set ::parasitics placement
    }
    puts "parasitics: $::parasitics"
}

# The router's own check prints its count but returns none, so the count is read from its message.
proc router_violations {report} {
    with_output_to_variable text { detailed_route -check_only -output_drc $report }
    if {![regexp {Number of violations = (\d+)} $text -> count]} {
        error "router check: no count of violations in its output"
    }
    return $count
}

# clock tree delay inside a hardened block at the slew on its clock pin, read from the tables of its
# timing view
proc block_insertion {master port corner kind slew} {
    set key $master,$corner
    if {![info exists ::view_text($key)]} {
        set ::view_text($key) ""
        foreach lib $::env(LIB_FILES_[string toupper $corner]) {
            if {[string match ${master}_* [file tail $lib]]} {
                set channel [open $lib]
                set ::view_text($key) [read $channel]
                close $channel
            }
        }
    }
    set text $::view_text($key)
    set start [string first "pin(\"$port\")" $text]
    if {$start >= 0} {
        set start [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    }
    if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $text -> template values]} {
        error "block insertion: no ${kind}_clock_tree_path for $master/$port at $corner"
    }
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp -start $start {index_1\("([^"]*)"\)} $text -> index]} {
        error "block insertion: no template $template in the view of $master"
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# netlist for the first stage, the last database after that
if {$::env(IN_DB) eq ""} {
    read_verilog $::env(SYNTH_NETLIST)
    link_design -hier $design
} else {
    read_db $::env(IN_DB)
}
set clock_tree_built [expr {[odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built] ne "NULL"}]

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
}
set_dont_use $::env(DONT_USE_CELLS)

# Once the tree is built, a port budget counts from the register nearest the tree's mean arrival, and
# that register is chosen as the constraints are read. The wires are therefore loaded first, so that a
# session picks it on the same wires that it times, as the sign-off does. Picked on bare nets, it moved
# by 8 ps between sessions, and hold repaired at one stage was not the hold timed at the next.
if {$clock_tree_built} {
    load_parasitics
}
read_constraints

run_hook load
