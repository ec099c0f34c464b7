# The routed database is timed as the sign-off times it: each mode with its own constants, at both
# corners, on the wires extracted after detailed routing.
set ::env(SIGNOFF_MODE) func
source flow/stages/load.tcl
source flow/$design/eco.tcl
add_modes $hold_modes

set scenes $corners
foreach mode $hold_modes {
    foreach corner $corners {
        lappend scenes ${mode}_$corner
    }
}

proc eco_findings {} {
    set findings {}
    foreach scene $::scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        puts [format "eco: %s setup %.1f ps, hold %.1f ps" $scene $setup $hold]
        if {$setup < $::eco_setup_margin} {
            dict lappend findings setup $scene
        }
        if {$hold < $::eco_hold_margin} {
            dict lappend findings hold $scene
        }
    }
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    puts "eco: $slew slew, $capacitance capacitance and $fanout fanout violations"
    if {$slew + $capacitance + $fanout > 0} {
        dict set findings limits [list $slew $capacitance $fanout]
    }
    return $findings
}

# each signal net by its pins and where their cells stand
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

set findings [eco_findings]
if {![dict size $findings]} {
    puts "eco: nothing to repair, the routed database is kept as it is"
    # a copy keeps its source's date, which make would take for a stale stage
    foreach suffix {odb def spef} {
        set copy [file rootname $::env(OUT_DB)].$suffix
        file copy -force [file rootname $::env(IN_DB)].$suffix $copy
        file mtime $copy [clock seconds]
    }
    exit
}
puts "eco: to repair: $findings"

# repairs on the extracted wires, with the global routes following every change
set before [net_shapes]
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
if {[dict exists $findings limits]} {
    repair_design
}
if {[dict exists $findings setup]} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[dict exists $findings hold]} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# Only the nets whose pins or cells changed lose their wires, so the router lays those again and
# leaves every other net as it was.
set after [net_shapes]
set touched {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend touched $name
    }
}
set block [ord::get_db_block]
set unwired 0
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [llength $touched] nets touched, $unwired wires taken up"

detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -droute_time_limit $route_time_limit
puts "eco: [router_violations $::env(REPORT_DIR)/eco_drc.rpt] router violations"

run_hook eco
save_stage

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef [file rootname $::env(OUT_DB)].spef
