set design $::env(DESIGN)
set in_db $::env(IN_DB)
set cap_pct $::env(HOLD_CAP_PCT)
set macros $::env(MACROS)

foreach lib $::env(CHECK_LIBS_SLOW) {
    read_liberty $lib
}
if {[file extension $in_db] eq ".def"} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $in_db
} else {
    read_db $in_db
}
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}
proc passes {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set next "NULL"
        foreach input [[$driver getInst] getITerms] {
            if {[[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return ""
}

# a spare is connected once an input leaves the tie nets or its output reaches a port or a cell that
# is no spare
proc on_tie {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]}
}
proc spare_connected {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![on_tie $net]} {
            return 1
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getBTerms]]} {
                return 1
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![string match spare_* [[$load getInst] getName]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# hold repair names its cells hold*, and a connected spare buffer or inverter counts with them. the
# standard-cell area leaves out macros, partitions, taps, end caps, fill and unused spares.
set cell_area 0.0
set holds {}
set spare_count 0
set spare_area 0.0
set spares_connected 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set name [$inst getName]
    if {[string match spare_* $name]} {
        incr spare_count
        set spare_area [expr {$spare_area + [area_um2 $master]}]
        if {![spare_connected $inst]} {
            continue
        }
        incr spares_connected
        if {[passes $inst]} {
            lappend holds $inst
        }
    } elseif {[string match hold* $name]} {
        lappend holds $inst
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
}
puts [format "spares: %d cells, %.1f um2, %d connected" $spare_count $spare_area $spares_connected]
if {$cell_area == 0} {
    puts "FAIL hold buffers: $design has no standard cells in [file tail $in_db]"
    exit 1
}

# a buffer's class comes from the pins at the far ends of the buffers and inverters around it, in
# this order: a macro input, a port of the level or a partition pin, a start in another clock domain
# than the end, a scan input, and the rest.
set classes {macro_inputs port_paths crossings scan other}
foreach class $classes {
    dict set count $class 0
    dict set area $class 0.0
}
foreach inst $holds {
    set loads {}
    set ports 0
    set nets [list [[$inst findITerm Y] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        incr ports [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[passes $load]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }

    set net [[$inst findITerm A] getNet]
    set driver ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            incr ports
            break
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL" || ![passes [$output getInst]]} {
            set driver $output
            break
        }
        set net [[[$output getInst] findITerm A] getNet]
    }

    set macro 0
    set partition 0
    set scan 0
    set ends {}
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[$master getName] in $macros} {
                set macro 1
            } else {
                set partition 1
            }
        } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
            set scan 1
        } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
            set scan 1
        }
        set clock_pin [[$iterm getInst] findITerm CLK]
        if {$clock_pin ne "NULL" && $pin ne "CLK"} {
            dict set ends [clock_root $clock_pin] 1
        }
    }
    if {$driver ne "NULL" && $driver ne "" && [[[$driver getInst] getMaster] isBlock]
        && [[[$driver getInst] getMaster] getName] ni $macros} {
        set partition 1
    }
    set starts {}
    foreach clock [get_property [get_pins [$inst getName]/A] clock_domains] {
        dict set starts [get_name $clock] 1
    }
    set crossing [expr {[dict size $starts] > 1 || ([dict size $starts] && [dict size $ends]
        && [lsort [dict keys $starts]] ne [lsort [dict keys $ends]])}]

    if {$macro} {
        set class macro_inputs
    } elseif {$ports || $partition} {
        set class port_paths
    } elseif {$crossing} {
        set class crossings
    } elseif {$scan} {
        set class scan
    } else {
        set class other
    }
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + [area_um2 [$inst getMaster]]}]
}

# table by class against the cap
set total_area 0.0
foreach class $classes {
    set total_area [expr {$total_area + [dict get $area $class]}]
}
set share [expr {100.0 * $total_area / $cell_area}]
set verdict [expr {$share <= $cap_pct ? "within" : "over"}]
set rows {}
foreach class $classes {
    lappend rows [list [string map {_ " "} $class] [dict get $count $class] [format %.1f [dict get $area $class]] \
        [format %.2f [expr {100.0 * [dict get $area $class] / $cell_area}]]]
}
lappend rows [list total [llength $holds] [format %.1f $total_area] [format %.2f $share]]

set title "Hold buffers of $design"
set report [open $::env(HOLD_REPORT) w]
puts $report $title
puts $report [string repeat = [string length $title]]
puts $report ""
puts $report "The hold buffers of [file tail $in_db] take [format %.2f $share]% of the level's standard-cell area"
puts $report "([format %.1f $cell_area] um2), $verdict the cap of $cap_pct%. A buffer is counted in the first class"
puts $report "that fits the pins at the ends of its buffer chain."
puts $report ""
puts $report [format "The level holds %d spare cells (%.1f um2), %d of them connected. Unused spares are left out of the" \
    $spare_count $spare_area $spares_connected]
puts $report "standard-cell area, and a connected spare buffer or inverter counts as a hold buffer."
puts $report ""
set rule "==============  =======  =========  ========="
puts $report $rule
puts $report [format "%-14s  %7s  %9s  %9s" Class Buffers "Area um2" "Share %"]
puts $report $rule
foreach row $rows {
    puts $report [format "%-14s  %7s  %9s  %9s" {*}$row]
}
puts $report $rule
close $report

foreach row $rows {
    puts [format "hold buffers %-12s %6s cells %9s um2 %7s%%" {*}$row]
}
puts "report: $::env(HOLD_REPORT)"
if {$verdict eq "over"} {
    puts "FAIL hold buffers: $design [format %.2f $share]% of standard-cell area, cap $cap_pct%"
    exit 1
}
puts "pass hold buffers: $design [format %.2f $share]% of standard-cell area, cap $cap_pct%"
