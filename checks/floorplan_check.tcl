set design $::env(DESIGN)
set check_def $::env(CHECK_DEF)
set check_stage $::env(CHECK_STAGE)

# targets of the specification for each level
set targets {
    mcfe_chan {
        utilization 52 chains 4 top_layer M5 supply_layer M5 spare_reach 25
        sides {
            right {mc_* clk_ch rst_ch_n}
            left {dq_* wb_* rb_* cr_*}
            top {ring_in_* clk_ring rst_ring_n scan_en scan_in*}
            bottom {ring_out_* scan_out*}
        }
    }
    mcfe_top {
        utilization 53 chains 4 top_layer M7 supply_layer M7 spare_reach 25
        sides {
            left {lnk_* clk_link rst_link_n}
            right {ch?_* clk_ch? rst_ch?_n}
            top {ring_in_* clk_ring rst_ring_n scan_en scan_in*}
            bottom {ring_out_* scan_out*}
        }
    }
}
if {![dict exists $targets $design]} {
    puts "FAIL no targets for $design"
    exit 1
}
set target [dict get $targets $design]

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "pass $text"
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $check_def
source flow/$design/settings.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    expr {double($value) / $::dbu}
}
proc level {layer} {
    [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}

# flow settings against the targets
if {abs($core_utilization * 100 - [dict get $target utilization]) > 0.01} {
    fail "settings: starting utilization $core_utilization, target [dict get $target utilization]%"
}
set signal_top [lindex [split $signal_layers -] 1]
if {$signal_top ne [dict get $target top_layer]} {
    fail "settings: signals route up to $signal_top, target [dict get $target top_layer]"
}
if {[lindex [split $clock_layers -] 1] ne [dict get $target top_layer]} {
    fail "settings: clocks route up to [lindex [split $clock_layers -] 1], target [dict get $target top_layer]"
}
if {$supply_pin_layer ne [dict get $target supply_layer]} {
    fail "settings: supply pins on $supply_pin_layer, target [dict get $target supply_layer]"
}
if {$scan_chains != [dict get $target chains]} {
    fail "settings: $scan_chains scan chains, target [dict get $target chains]"
}

# utilization of the synthesized netlist at the floorplan, cells and macros over the core that
# is left once hardened partitions are taken out
if {![info exists hard_blocks]} {
    set hard_blocks {}
}
set cell_area 0.0
set block_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] in $hard_blocks} {
        set block_area [expr {$block_area + $area}]
        continue
    }
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# the partitions, the channels between them and the strip east of them form one stack that
# the top's own cells don't use
set stack_area $block_area
set stack {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    set box [$inst getBBox]
    if {$stack eq ""} {
        set stack [list [$box xMin] [$box yMin] [$box yMax]]
    } else {
        set stack [list [expr {min([lindex $stack 0], [$box xMin])}] [expr {min([lindex $stack 1], [$box yMin])}] \
            [expr {max([lindex $stack 2], [$box yMax])}]]
    }
}
if {$stack ne ""} {
    lassign $stack stack_x stack_bottom stack_top
    set stack_area [expr {[um [expr {[$core xMax] - $stack_x}]] * [um [expr {$stack_top - $stack_bottom}]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $stack_area}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$check_stage eq "floorplan"} {
    if {abs($utilization - [dict get $target utilization]) > 0.5} {
        fail "utilization [format %.2f $utilization]% at the floorplan, target [dict get $target utilization]%"
    } else {
        pass "utilization [format %.2f $utilization]% at the floorplan"
    }
} else {
    puts "info utilization [format %.2f $utilization]% at $check_stage"
}

# keep-outs: soft strips inside the west and east core edges, and the logic that placement left in them
if {[info exists edge_keepout_depth]} {
    foreach side {west east} {
        set found ""
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            set at_edge [expr {$side eq "west" ? abs([$box xMin] - [$core xMin]) : abs([$box xMax] - [$core xMax])}]
            if {[um $at_edge] < 1.0 && $found eq ""} {
                set found $blockage
            }
        }
        if {$found eq ""} {
            fail "keep-out: no strip at the $side edge"
            continue
        }
        set box [$found getBBox]
        set depth [um [$box getDX]]
        if {abs($depth - $edge_keepout_depth) > 0.2 || [$found getMaxDensity] != 0 || ![$found isSoft]
            || [$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} {
            fail "keep-out: $side strip [format %.2f $depth] um deep at [$found getMaxDensity]% density, not as set"
            continue
        }
        set used 0.0
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            set dx [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
            set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
            if {[$inst isPlaced] && $dx > 0 && $dy > 0 && [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
                set used [expr {$used + [um $dx] * [um $dy]}]
            }
        }
        set density [expr {100.0 * $used / ([um [$box getDX]] * [um [$box getDY]])}]
        if {$density > $edge_keepout_fill} {
            fail "keep-out: $side strip holds [format %.1f $density]% of logic, limit $edge_keepout_fill%"
        } else {
            pass "keep-out: $side strip [format %.2f $depth] um, [format %.1f $density]% of cells"
        }
    }
}

# pins: each signal port on the edge and layer of its interface
set edge_layers [list left $pin_layer_horizontal right $pin_layer_horizontal top $pin_layer_vertical bottom $pin_layer_vertical]
set misplaced 0
set counts {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    dict for {edge patterns} [dict get $target sides] {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $side eq ""} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        fail "pins: $name belongs to no interface"
        incr misplaced
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        fail "pins: $name is not placed"
        incr misplaced
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set gap [dict get [list left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
        top [expr {[$die yMax] - [$box yMax]}] bottom [expr {[$box yMin] - [$die yMin]}]] $side]
    set layer [[$box getTechLayer] getName]
    if {$gap != 0 || $layer ne [dict get $edge_layers $side]} {
        fail "pins: $name on $layer, [um $gap] um from the $side edge"
        incr misplaced
    }
    dict incr counts $side
}
if {!$misplaced} {
    pass "pins: $counts"
}

# supply pins on the level's top supply layer
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        fail "supply: no $net pin"
        continue
    }
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    if {[dict keys $layers] ne [list $supply_pin_layer]} {
        fail "supply: $net pins on [dict keys $layers]"
    } else {
        pass "supply: $net pins on $supply_pin_layer"
    }
}

# nothing drawn above the level's top layer
set highest 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
if {$highest > [level [dict get $target top_layer]]} {
    fail "layers: supply wires reach routing level $highest"
} else {
    pass "layers: supply wires up to routing level $highest"
}

# macros: orientation and legality
if {[llength $macros]} {
    if {![info exists macro_orientations]} {
        fail "macros: [llength $macros] macros and no orientation rule in the settings"
    }
    foreach inst $macros {
        if {[info exists macro_orientations] && [$inst getOrient] ni $macro_orientations} {
            fail "macros: [$inst getName] is [$inst getOrient], allowed $macro_orientations"
        }
        if {![$inst isFixed]} {
            fail "macros: [$inst getName] is not fixed"
        }
    }
} else {
    pass "macros: none"
}

# scan chains, traced from each scan_in to its scan_out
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
# a lockup latch of any size that repair gave it
proc is_lockup {master} {
    regexp {^([A-Z]+)x} $::lockup_cell -> family
    string match ${family}x* $master
}

# the scan inputs that a net reaches, also behind the buffers and inverters that repair put in
proc scan_loads {net scan_out} {
    set reached {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [is_lockup $master])} {
                lappend reached $inst
            } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
        # the end of a chain may also lie behind a buffer
        if {$scan_out in [$net getBTerms]} {
            lappend reached $scan_out
        }
    }
    return $reached
}

proc is_flop {inst} {
    regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]
}

if {$check_stage ne "floorplan"} {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set scan_flops [$inst getName] 0
        }
    }
    set chains 0
    set total 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set scan_in [$block findBTerm "${scan_in_port}\[$chain\]"]
        set scan_out [$block findBTerm "${scan_out_port}\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
            fail "chains: chain $chain has no ports"
            continue
        }
        set net [$scan_in getNet]
        set length 0
        set lockups 0
        set last_flop ""
        set last_domain ""
        set latch_open 0
        set ended 0
        while {!$ended} {
            set reached [scan_loads $net $scan_out]
            if {$scan_out in $reached} {
                set ended 1
                break
            }
            if {[llength $reached] > 1} {
                fail "chains: chain $chain forks at [$net getName]"
            }
            set next [lindex $reached 0]
            if {$next eq ""} {
                fail "chains: chain $chain stops at net [$net getName] after $length flops"
                break
            }
            if {[is_lockup [[$next getMaster] getName]]} {
                incr lockups
                set latch_open 1
                set net [[$next findITerm Q] getNet]
                continue
            }
            set domain [clock_root [$next findITerm CLK]]
            if {$last_domain ne "" && $domain ne $last_domain && !$latch_open} {
                fail "chains: chain $chain goes from $last_domain to $domain at [$next getName] without a lockup latch"
            }
            if {[dict get $scan_flops [$next getName]]} {
                fail "chains: [$next getName] is on two chains"
                break
            }
            dict set scan_flops [$next getName] 1
            set latch_open 0
            set last_domain $domain
            set last_flop $next
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {!$ended} {
            continue
        }

        # the last flop must not take its data from another domain, as a synchroniser's first stage does
        set driver [[[$last_flop findITerm D] getNet] getFirstOutput]
        if {$driver ne "NULL" && [is_flop [$driver getInst]]
            && [clock_root [[$driver getInst] findITerm CLK]] ne [clock_root [$last_flop findITerm CLK]]} {
            fail "chains: chain $chain ends on [$last_flop getName], which samples another clock domain"
        }
        incr chains
        incr total $length
        puts "info chain $chain: $length flops, $lockups lockup latches, last [$last_flop getName]"
    }
    set left 0
    dict for {name seen} $scan_flops {
        if {!$seen} {
            incr left
        }
    }
    if {$chains != [dict get $target chains] || $left} {
        fail "chains: $chains of [dict get $target chains] chains traced, $left scan flops on none"
    } else {
        pass "chains: $chains chains, $total scan flops"
    }
}

# spare groups: every register within reach of a spare of any group. Spares are binned on a grid as
# wide as the reach, and each register searches rings of bins outward until no nearer spare can remain.
if {$check_stage ne "floorplan"} {
    set reach [dict get $target spare_reach]
    set bin [expr {int($reach * $dbu)}]
    set groups {}
    set spares 0
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set name [$inst getName]
        if {[string match spare_* $name]} {
            if {![regexp {^spare_([0-9A-Za-z]+)_([0-9A-Za-z]+)$} $name -> group function]} {
                fail "spares: $name is not named spare_<group>_<function>"
                continue
            }
            dict incr groups $group
            incr spares
            lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) $x $y
        } elseif {![$master isBlock] && [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
            lappend registers $name $x $y
        }
    }

    if {$spares == 0} {
        fail "spares: none in $design"
    } else {
        set grid_x [expr {[$core xMax] / $bin + 1}]
        set grid_y [expr {[$core yMax] / $bin + 1}]
        set far {}
        set worst 0.0
        foreach {name x y} $registers {
            set column [expr {$x / $bin}]
            set row [expr {$y / $bin}]
            set best inf
            for {set ring 0} {$ring <= max($grid_x, $grid_y)} {incr ring} {
                for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                    for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                        if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists bins($i,$j)]} {
                            continue
                        }
                        foreach {spare_x spare_y} $bins($i,$j) {
                            set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
                            if {$distance < $best} {
                                set best $distance
                            }
                        }
                    }
                }
                if {$best <= $ring * $bin} {
                    break
                }
            }
            set best [um $best]
            set worst [expr {max($worst, $best)}]
            if {$best > $reach} {
                lappend far [list $name $best]
            }
        }
        puts "info spares: [dict size $groups] groups, $spares cells, [expr {[llength $registers] / 3}] registers,\
            farthest [format %.1f $worst] um from a spare"
        if {[llength $far]} {
            foreach entry [lrange [lsort -real -decreasing -index 1 $far] 0 4] {
                fail "spares: [lindex $entry 0] is [format %.1f [lindex $entry 1]] um from the nearest spare"
            }
            fail "spares: [llength $far] registers have no spare within $reach um, the farthest [format %.1f $worst] um"
        } else {
            pass "spares: every register within [format %.1f $worst] um of a spare, reach $reach um"
        }
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
