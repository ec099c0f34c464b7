# Release 1.1 folds A[35:32] into the channel and the bank. The routed top of release 1.0 gets the
# change as gates added in front of the fold, with every other cell held where it stands.
set ::env(SIGNOFF_MODE) func
source flow/stages/load.tcl
source flow/$design/eco.tcl
add_modes $hold_modes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scenes $corners
foreach mode $hold_modes {
    foreach corner $corners {
        lappend scenes ${mode}_$corner
    }
}

proc report_slack {when} {
    foreach scene $::scenes {
        puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $when $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
report_slack before
foreach scene $scenes {
    dict set slack_before $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# the global routes follow every change from here on
global_route -start_incremental

# registers of the route stage and the address bits of the request header, by their RTL names
set package [open rtl/common/mcfe_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {RQ_ADDR_LSB\s*=\s*(\d+)} $package_text -> address_lsb]} {
    error "eco: no RQ_ADDR_LSB in the package"
}

proc registers {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp [string cat ^ $pattern {\\?\[(\d+)\\?\]}] [$inst getName] -> bit]} {
            dict set found $bit $inst
        }
    }
    return $found
}
set channel_registers [registers {u_route\.stage_channel}]
set bank_registers [registers {u_route\.stage_bank}]
set header_registers [registers {u_flit_rx\.rx_req_hdr}]
if {[dict size $channel_registers] != 4 || [dict size $bank_registers] != 5} {
    error "eco: found [dict size $channel_registers] channel and [dict size $bank_registers] bank registers"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$inst getName] drives nothing"
}

# net of a line-address bit, and whether it carries the bit inverted (the scan flops have only QN)
proc address_bit {line_bit} {
    set bit [expr {$::address_lsb + $line_bit}]
    if {![dict exists $::header_registers $bit]} {
        error "eco: no header register for line-address bit $line_bit"
    }
    set iterm [output_iterm [dict get $::header_registers $bit]]
    list [$iterm getNet] [string match QN* [[$iterm getMTerm] getName]]
}

# Where a load pin leads: the registers, macros and ports that its logic reaches. The search stops
# once it has found both a target register's D pin and anything else.
proc load_ends {iterm targets} {
    set reaches_target 0
    set reaches_other 0
    set queue [list $iterm]
    set seen {}
    while {[llength $queue] && !($reaches_target && $reaches_other)} {
        set queue [lassign $queue load]
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            if {[$inst getName] in $targets && [[$load getMTerm] getName] eq "D"} {
                set reaches_target 1
            } else {
                set reaches_other 1
            }
            continue
        }
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[dict size $seen] > 2000} {
            set reaches_other 1
            break
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} {
                continue
            }
            set net [$output getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                set reaches_other 1
            }
            foreach next [$net getITerms] {
                if {[$next isInputSignal]} {
                    lappend queue $next
                }
            }
        }
    }
    list $reaches_target $reaches_other
}

# Load pins of a net whose logic reaches only the target registers, with the net's polarity. A buffer
# or inverter whose output reaches both kinds is followed, and any other shared gate stops the ECO,
# because a change in front of it would reach other logic too.
proc target_loads {net inverted targets} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [load_ends $iterm $targets] reaches_target reaches_other
        if {!$reaches_target} {
            continue
        }
        if {!$reaches_other} {
            lappend loads [list $iterm $net $inverted]
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set flip [string match INV* $master]
            set output [output_iterm $inst]
            lappend loads {*}[target_loads [$output getNet] [expr {$inverted ^ $flip}] $targets]
            continue
        }
        error "eco: [$inst getName] ($master) on [$net getName] feeds the targets and other logic"
    }
    return $loads
}

# new gates
set xnor_master [[ord::get_db] findMaster XNOR2x1_ASAP7_75t_R]
set xor_master [[ord::get_db] findMaster XOR2x1_ASAP7_75t_R]
set new_cells {}
set touched_nets {}

# two nets XORed into a new net of the wanted polarity
proc add_xor {name net_a inverted_a net_b inverted_b inverted_out} {
    set master [expr {($inverted_a ^ $inverted_b) == $inverted_out ? $::xor_master : $::xnor_master}]
    set inst [odb::dbInst_create $::block $master eco_hash_$name]
    set out [odb::dbNet_create $::block eco_hash_${name}_out]
    [$inst findITerm A] connect $net_a
    [$inst findITerm B] connect $net_b
    [$inst findITerm Y] connect $out
    lappend ::new_cells $inst
    lappend ::touched_nets $net_a $net_b $out
    return $out
}

# the line bit `variable` becomes variable ^ term in front of every gate that leads only to the targets
proc fold_in {name line_bits term_net term_inverted targets} {
    foreach line_bit $line_bits {
        lassign [address_bit $line_bit] net inverted
        set loads [target_loads $net $inverted $targets]
        if {![llength $loads]} {
            continue
        }
        set sources {}
        foreach load $loads {
            lassign $load iterm source source_inverted
            dict lappend sources [$source getName] $iterm
            dict set polarity [$source getName] [list $source $source_inverted]
        }
        set index 0
        dict for {source_name iterms} $sources {
            lassign [dict get $polarity $source_name] source source_inverted
            set out [add_xor ${name}_$index $source $source_inverted $term_net $term_inverted $source_inverted]
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $out
                puts "eco: $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $source_name to [$out getName]"
            }
            incr index
        }
        return
    }
    error "eco: no gate of line bits $line_bits leads only to $targets"
}

# channel: A[7:6] takes A[33:32] ^ A[35:34], in front of the fold into the one-hot channel registers
set channel_targets [lmap inst [dict values $channel_registers] { $inst getName }]
foreach bit {0 1} {
    lassign [address_bit [expr {26 + $bit}]] low low_inverted
    lassign [address_bit [expr {28 + $bit}]] high high_inverted
    set term [add_xor channel_term$bit $low $low_inverted $high $high_inverted 0]
    fold_in channel$bit $bit $term 0 $channel_targets
}

# bank: bank bit j takes A[32+j], in front of the fold A[19:15] ^ A[24:20] into its register
foreach bit {0 1 2 3} {
    lassign [address_bit [expr {26 + $bit}]] term term_inverted
    fold_in bank$bit [list [expr {9 + $bit}] [expr {14 + $bit}]] $term $term_inverted \
        [list [[dict get $bank_registers $bit] getName]]
}
set touched_nets [lsort -unique $touched_nets]
puts "eco: [llength $new_cells] cells added, [llength $touched_nets] nets touched"

# Each new cell goes to the free sites nearest the middle of its driver and its loads. Fill marks the
# free sites, so a run of fill cells side by side in a row that is as wide as the cell takes it, and
# only the fill under the cell is taken out. Every other cell stays where it is.
proc joined_center {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            # the driver of an input, the loads of the output
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
                continue
            }
            set box [$other_inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    list [expr {int($x / $count)}] [expr {int($y / $count)}]
}

set fill_masters $fill_cells
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set runs {}
dict for {row_y cells} $rows {
    set run_start ""
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 inst
        if {$run_start ne "" && $x0 == $run_end} {
            set run_end $x1
            lappend members $inst
            continue
        }
        if {$run_start ne ""} {
            lappend runs [list $row_y $run_start $run_end $members]
        }
        set run_start $x0
        set run_end $x1
        set members [list $inst]
    }
    lappend runs [list $row_y $run_start $run_end $members]
}
unset rows
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# the fold gates first, then the terms that feed them
set placing {}
foreach inst $new_cells {
    if {![string match *term* [$inst getName]]} {
        lappend placing $inst
    }
}
foreach inst $new_cells {
    if {[string match *term* [$inst getName]]} {
        lappend placing $inst
    }
}

set fill_taken 0
proc place_in_fill {inst} {
    lassign [joined_center $inst] x y
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_distance ""
    set index 0
    foreach run $::runs {
        lassign $run row_y run_start run_end
        if {$run_end - $run_start >= $width} {
            set place_x [expr {min(max($x, $run_start), $run_end - $width)}]
            set place_x [expr {$run_start + ($place_x - $run_start) / $::site_width * $::site_width}]
            set distance [expr {abs($place_x - $x) + abs($row_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
                set best_x $place_x
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "eco: no free sites for [$inst getName]"
    }
    lassign [lindex $::runs $best] row_y run_start run_end members
    $inst setOrient [[lindex $members 0] getOrient]
    $inst setLocation $best_x $row_y
    $inst setPlacementStatus PLACED
    set left {}
    set right {}
    foreach fill $members {
        set box [$fill getBBox]
        if {[$box xMax] <= $best_x} {
            lappend left $fill
        } elseif {[$box xMin] >= $best_x + $width} {
            lappend right $fill
        } else {
            puts "eco: fill [$fill getName] taken out"
            odb::dbInst_destroy $fill
            incr ::fill_taken
        }
    }
    set replaced {}
    if {[llength $left]} {
        lappend replaced [list $row_y $run_start [[[lindex $left end] getBBox] xMax] $left]
    }
    if {[llength $right]} {
        lappend replaced [list $row_y [[[lindex $right 0] getBBox] xMin] $run_end $right]
    }
    set ::runs [lreplace $::runs $best $best {*}$replaced]
    puts [format "eco: %s %s at %.3f %.3f, %.1f um from the middle of its pins" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($best_x) / $::dbu}] [expr {double($row_y) / $::dbu}] \
        [expr {double($best_distance) / $::dbu}]]
}
foreach inst $placing {
    place_in_fill $inst
}
puts "eco: $fill_taken fill cells taken out"
global_connect
check_placement -verbose
global_route -end_incremental

# only the touched nets lose their wires
set unwired 0
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: $unwired wires taken up"
detailed_route -output_drc $::env(REPORT_DIR)/hash_eco_drc.rpt -droute_time_limit $route_time_limit
puts "eco: [router_violations $::env(REPORT_DIR)/hash_eco_drc.rpt] router violations"

# timing on the extracted wires, against the start
set spef [file rootname $::env(OUT_DB)].spef
proc load_extracted {} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::spef
    foreach scene $::scenes {
        read_spef -corner $scene $::spef
    }
}
load_extracted
report_slack after
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scene fast -fields {slew cap fanout} -digits 1
write_db [file rootname $::env(OUT_DB)]_routed.odb

proc repair_findings {} {
    set findings {}
    foreach scene $::scenes {
        lassign [dict get $::slack_before $scene] setup_before hold_before
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        if {$setup < $::eco_setup_margin && $setup < $setup_before - 1.0} {
            dict lappend findings setup $scene
        }
        if {$hold < $::eco_hold_margin && $hold < $hold_before - 1.0} {
            dict lappend findings hold $scene
        }
    }
    return $findings
}

# what the change left below its start and the margins is repaired by sizes and buffers, with every
# start cell locked again
set findings [repair_findings]
if {[dict size $findings]} {
    puts "eco: to repair: $findings"
    set before_cells [llength [$block getInsts]]
    set before_nets {}
    foreach net [$block getNets] {
        dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
    }
    set before_insts {}
    foreach inst [$block getInsts] {
        dict set before_insts [$inst getName] 1
    }
    global_route -start_incremental
    if {[dict exists $findings setup]} {
        repair_timing -setup -setup_margin $eco_setup_margin -sequence {size buffer} -skip_cell_moves -skip_last_gasp \
            -match_cell_footprint
    }
    if {[dict exists $findings hold]} {
        repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -match_cell_footprint
    }
    # sizes keep their footprint, and each new buffer goes into fill like the change's own cells
    foreach inst [$block getInsts] {
        if {![dict exists $before_insts [$inst getName]]} {
            lappend new_cells $inst
            place_in_fill $inst
        }
    }
    check_placement -verbose
    global_route -end_incremental
    set unwired 0
    foreach net [$block getNets] {
        set pins [lsort [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
        if {![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne $pins} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr unwired
            }
        }
    }
    puts "eco: repair added [expr {[llength [$block getInsts]] - $before_cells}] cells, $unwired wires taken up"
    detailed_route -output_drc $::env(REPORT_DIR)/hash_eco_repair_drc.rpt -droute_time_limit $route_time_limit
    puts "eco: [router_violations $::env(REPORT_DIR)/hash_eco_repair_drc.rpt] router violations after repair"
    load_extracted
    report_slack repaired
} else {
    puts "eco: nothing to repair"
}

# fill again where the new cells left gaps
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

run_hook final
save_stage
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $spef
