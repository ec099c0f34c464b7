source flow/stages/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(SIGNOFF_MODE)
puts "report: $design $stage $mode"

proc metric {name value} {
    puts [format "metric %s %s" $name $value]
}

proc area_um2 {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# what a chain of hold cells ends in
proc hold_load_class {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return logic
        }
        if {[llength [$net getBTerms]]} {
            return port
        }
        set next ""
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst || [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            if {[string match hold* [$load getName]]} {
                set next $load
                continue
            }
            set master [$load getMaster]
            if {[$master isBlock]} {
                return [expr {[$master getName] in $::hard_block_masters ? "block" : "memory"}]
            }
            if {[$master isSequential]} {
                return [expr {[[$iterm getMTerm] getName] eq $::scan_input_pin ? "scan" : "register"}]
            }
        }
        if {$next eq ""} {
            return logic
        }
        set inst $next
    }
    return logic
}

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set tap_area 0.0
set fill_area 0.0
set slvt_cells 0
set macro_area 0.0
set placed 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        set tap_area [expr {$tap_area + [area_um2 $master]}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + [area_um2 $master]}]
    } else {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
    if {[$inst isPlaced]} {
        incr placed
    }
}
puts "== utilization"
metric core_area_um2 [format %.1f $core_area]
metric cells $cells
metric cell_area_um2 [format %.1f $cell_area]
metric tap_area_um2 [format %.1f $tap_area]
metric fill_area_um2 [format %.1f $fill_area]
metric slvt_pct [format %.2f [expr {100.0 * $slvt_cells / max($cells, 1)}]]
metric macro_area_um2 [format %.1f $macro_area]
metric utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
set is_placed [expr {$placed == [llength [$block getInsts]]}]
metric placed $is_placed

# macros: placed, inside the core, on the manufacturing grid, apart from each other
puts "== macros"
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {![$inst isPlaced]} {
        lappend faults unplaced
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults outside
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults off_grid
    }
    foreach other $macros {
        if {$other ne $inst && [[$box getBox] overlaps [[$other getBBox] getBox]]} {
            lappend faults overlap
        }
    }
    puts "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [expr {[llength $faults] ? $faults : "legal"}]"
    if {[llength $faults]} {
        incr illegal
    }
}
metric macros [llength $macros]
metric illegal_macros $illegal

# supplies
puts "== supplies"
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 20} {
                puts "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
metric unconnected_supply_pins $unconnected
set grid_faults 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "check_power_grid $net: $message"
        incr grid_faults
    }
}
metric supply_grid_faults $grid_faults

# placement
if {$is_placed} {
    puts "== placement"
    set placement_faults [catch {check_placement -verbose} message]
    if {$placement_faults} {
        puts "check_placement: $message"
    }
    metric placement_faults $placement_faults
    load_parasitics
    puts "metric parasitics $parasitics"
}

# constraints: unconstrained endpoints, and every other finding of the timer's setup check
puts "== constraints"
with_output_to_variable findings { check_setup -verbose }
puts $findings
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $findings -> unconstrained
metric unconstrained_endpoints $unconstrained
set total 0
foreach {line count} [regexp -all -inline {There (?:are|is) (\d+) } $findings] {
    incr total $count
}
metric setup_check_findings $total

# setup at the slow corner, hold at every corner of the session, with the mode's constraints
puts "== setup"
set slow [lindex $corners 0]
metric setup_wns [format %.1f [worst_slack -max -corner $slow]]
metric setup_tns [format %.1f [total_negative_slack -max -corner $slow]]
report_checks -path_delay max -corner $slow -group_path_count 8 -sort_by_slack -fields {slew cap fanout} -digits 1
puts "== hold"
set hold_worst {}
foreach corner $corners {
    set slack [worst_slack -min -corner $corner]
    metric hold_wns_$corner [format %.1f $slack]
    metric hold_tns_$corner [format %.1f [total_negative_slack -min -corner $corner]]
    lappend hold_worst $slack
    report_checks -path_delay min -corner $corner -group_path_count 3 -sort_by_slack -digits 1
}
metric hold_wns [format %.1f [tcl::mathfunc::min {*}$hold_worst]]

# The scan enable reaches every scan flop, so it must leave its port through a buffer tree.
puts "== scan enable"
set scan_net [[$block findBTerm $scan_enable] getNet]
metric scan_enable_port_fanout [llength [$scan_net getITerms]]

# clock tree: insertion and skew, and the hold buffers against the level's cap
if {$clock_tree_built} {
    puts "== clock tree"
    foreach corner $corners {
        report_clock_latency -corner $corner -include_internal_latency -digits 1
    }

    # Pin arrivals are the worst over the loaded corners, so the late figures are the first corner's
    # and the early ones the last corner's. Insertion and skew are properties of the tree, so they are
    # read without the derates, which the timing above has already applied.
    unset_timing_derate
    set late_corner [lindex $corners 0]
    set early_corner [lindex $corners end]
    set hard_block_masters [expr {[info exists hard_blocks] ? $hard_blocks : {}}]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set late {}
        set early {}
        set memory_late {}
        set blocks {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {$name ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
                continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set master [$inst getMaster]
            if {[$master isBlock] && [$master getName] in $hard_block_masters} {
                lappend blocks $pin
            } elseif {[$master isBlock]} {
                lappend memory_late [get_property $pin arrival_max_rise]
            } else {
                lappend late [get_property $pin arrival_max_rise]
                lappend early [get_property $pin arrival_min_rise]
            }
        }
        if {![llength $late]} {
            continue
        }
        set late_min [tcl::mathfunc::min {*}$late]
        set late_max [tcl::mathfunc::max {*}$late]
        set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        metric clock_registers_$name [llength $late]
        metric clock_latency_${name}_$late_corner [format %.1f $late_max]
        metric clock_skew_${name}_$late_corner [format %.1f [expr {$late_max - $late_min}]]
        if {$early_corner ne $late_corner} {
            set early_min [tcl::mathfunc::min {*}$early]
            set early_max [tcl::mathfunc::max {*}$early]
            metric clock_latency_${name}_$early_corner [format %.1f $early_max]
            metric clock_skew_${name}_$early_corner [format %.1f [expr {$early_max - $early_min}]]
        }

        # memories against the mean arrival at the registers
        if {[llength $memory_late]} {
            set offsets [lmap value $memory_late {expr {$value - $late_mean}}]
            metric memory_clock_offset_min_${name}_$late_corner [format %.1f [tcl::mathfunc::min {*}$offsets]]
            metric memory_clock_offset_max_${name}_$late_corner [format %.1f [tcl::mathfunc::max {*}$offsets]]
        }

        # Across the hierarchy a block's registers lie between the earliest and the latest insertion
        # of its timing view behind the arrival at its pin.
        if {[llength $blocks]} {
            set low $late_min
            set high $late_max
            foreach pin $blocks {
                set arrival [get_property $pin arrival_max_rise]
                set slew [get_property $pin slew_max_rise]
                set block_master [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
                set port [get_property [get_property $pin liberty_port] name]
                set low [expr {min($low, $arrival + [block_insertion $block_master $port $late_corner min $slew])}]
                set high [expr {max($high, $arrival + [block_insertion $block_master $port $late_corner max $slew])}]
            }
            metric clock_hierarchy_latency_${name}_$late_corner [format %.1f $high]
            metric clock_hierarchy_skew_${name}_$late_corner [format %.1f [expr {$high - $low}]]
        }
    }

    # hold repair names its cells hold*, and each is counted by the pin that its chain ends in
    puts "== hold buffers"
    set hold_area 0.0
    set hold_cells 0
    set class_area {memory 0.0 block 0.0 register 0.0 scan 0.0 port 0.0 logic 0.0}
    set scan_input_pin SI
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set area [area_um2 [$inst getMaster]]
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
        set class [hold_load_class $inst]
        dict set class_area $class [expr {[dict get $class_area $class] + $area}]
    }
    metric hold_cells $hold_cells
    metric hold_area_um2 [format %.1f $hold_area]
    metric hold_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]
    metric hold_area_cap_pct $hold_area_cap_pct
    dict for {class area} $class_area {
        metric hold_area_${class}_um2 [format %.1f $area]
    }
}

# routing, once the router has drawn the wires
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired} {
    puts "== routing"
    metric wired_nets $wired
    set drc_report $::env(REPORT_DIR)/${stage}_drc.rpt
    metric router_violations [router_violations $drc_report]
    metric wiring_faults [check_wiring]
}
