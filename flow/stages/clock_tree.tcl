source flow/stages/load.tcl
load_parasitics

set block [ord::get_db_block]

set clock_source_nets {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL"} {
            dict set clock_source_nets [$net getName] [get_name $clock]
        }
    }
}

# The tree builder puts memories and hardened blocks on one macro tree, which clocks the memories far
# ahead of the registers that feed them. Each row of memories on one clock therefore gets a buffer of
# its own, which the builder balances into the register tree like a clock gate.
set hard_block_masters {}
if {[info exists hard_blocks]} {
    set hard_block_masters $hard_blocks
}
set memory_groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $hard_block_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $clock_source_nets [$net getName]]} {
            dict lappend memory_groups [list [$net getName] [lindex [$inst getLocation] 1]] $iterm
        }
    }
}

set group_index 0
dict for {key iterms} $memory_groups {
    set source [$block findNet [lindex $key 0]]
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] memory_clock_buffer_$group_index]
    set net [odb::dbNet_create $block memory_clock_$group_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr group_index
}
if {$group_index} {
    global_connect
    detailed_placement
    set_dont_touch [get_cells memory_clock_buffer_*]
}
puts "clock tree: $group_index memory clock buffers"

# The RTL instantiates its clock gates at the smallest size, which repair keeps. Such a gate takes about
# 40 ps and hands a slow edge to the buffer behind it, and a tree is balanced up to its deepest gated
# branch, so the gates of a level's longest trees get a stronger size before the trees are built.
set gates_swapped 0
if {[info exists clock_gate_cell]} {
    set gate_master [[ord::get_db] findMaster $clock_gate_cell]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [dict exists $clock_source_nets [$net getName]]
                && [dict get $clock_source_nets [$net getName]] in $clock_gate_clocks} {
            $inst swapMaster $gate_master
            incr gates_swapped
        }
    }
    if {$gates_swapped} {
        detailed_placement
    }
    puts "clock tree: $gates_swapped clock gates of [join $clock_gate_clocks {, }] swapped for $clock_gate_cell"
}

# one tree for each clock
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# The chains were stitched by place before the tree, so neighbours on a chain often hang on different
# leaf buffers, and each such link needs hold delay in shift. In every run of flops linked QN to SI
# directly, the flops between the first and the last are put in order of their leaf clock net, the
# nets nearest first, and by place within a net. The ends of each run keep their links.
# Setup repair may have put a scan input behind a buffer of the previous register's output net. Such an
# input goes back onto that register's own output net, so that its run stays whole.
set links_moved 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || $net eq [$scan_input getNet]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"
            && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
        $scan_input disconnect
        $scan_input connect $net
        incr links_moved
    }
}
puts "clock tree: $links_moved scan inputs moved from behind repair buffers to their register's output"

set scan_successor {}
set scan_predecessor {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
        continue
    }
    set previous [$driver getInst]
    if {[string match SDF* [[$previous getMaster] getName]]} {
        dict set scan_successor $previous $inst
        dict set scan_predecessor $inst $previous
    }
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {point candidates} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign [lindex $candidate 1] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

set runs 0
set links_before 0
set links_after 0
set shared_before 0
set shared_after 0
dict for {head next} $scan_successor {
    if {[dict exists $scan_predecessor $head]} {
        continue
    }
    set run [list $head]
    while {[dict exists $scan_successor [lindex $run end]]} {
        lappend run [dict get $scan_successor [lindex $run end]]
    }
    set leaf_of {}
    foreach inst $run {
        dict set leaf_of $inst [[[$inst findITerm CLK] getNet] getName]
    }
    for {set i 1} {$i < [llength $run]} {incr i} {
        incr links_before
        if {[dict get $leaf_of [lindex $run $i]] eq [dict get $leaf_of [lindex $run [expr {$i - 1}]]]} {
            incr shared_before
        }
    }
    set tail [lindex $run end]
    if {[llength $run] >= 4} {
        set groups {}
        foreach inst [lrange $run 1 end-1] {
            dict lappend groups [dict get $leaf_of $inst] [list $inst [inst_center $inst]]
        }
        set tail_leaf [dict get $leaf_of $tail]
        set order [list $head]
        set point [inst_center $head]
        set leaf [dict get $leaf_of $head]
        while {[dict size $groups]} {
            if {![dict exists $groups $leaf]} {
                set centers {}
                dict for {name members} $groups {
                    if {$name eq $tail_leaf && [dict size $groups] > 1} {
                        continue
                    }
                    set sx 0
                    set sy 0
                    foreach member $members {
                        lassign [lindex $member 1] x y
                        incr sx $x
                        incr sy $y
                    }
                    lappend centers [list $name [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]]
                }
                set leaf [lindex [nearest $point $centers] 0]
            }
            set members [dict get $groups $leaf]
            dict unset groups $leaf
            while {[llength $members]} {
                set member [nearest $point $members]
                set members [lsearch -all -inline -not -exact $members $member]
                lappend order [lindex $member 0]
                set point [lindex $member 1]
            }
        }
        lappend order $tail
        for {set i 1} {$i < [llength $order]} {incr i} {
            set inst [lindex $order $i]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
        }
        set run $order
        incr runs
    }
    for {set i 1} {$i < [llength $run]} {incr i} {
        incr links_after
        if {[dict get $leaf_of [lindex $run $i]] eq [dict get $leaf_of [lindex $run [expr {$i - 1}]]]} {
            incr shared_after
        }
    }
}
puts "clock tree: $runs scan runs ordered by leaf, links on one leaf net $shared_before of $links_before before, $shared_after of $links_after after"

# The builder takes only part of a hardened block's insertion from its timing view, so the block's
# registers come early. Buffers go in front of its clock pin until they meet the mean arrival at the
# top's registers of that clock, read at the slow corner without derates.
estimate_parasitics -placement
unset_timing_derate
set corner [lindex $corners 0]
set delay_index 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $hard_block_masters} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set arrivals {}
        foreach register [all_registers -clock $clock -clock_pins] {
            if {![[[[sta::sta_to_db_pin $register] getInst] getMaster] isBlock]} {
                lappend arrivals [get_property $register arrival_max_rise]
            }
        }
        set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set port [get_property [get_property $pin liberty_port] name]
        set iterm [$inst findITerm $port]
        for {set added 0} {$added < $block_clock_buffers_max} {incr added} {
            set slew [get_property $pin slew_max_rise]
            set inside [expr {([block_insertion $master $port $corner min $slew] + [block_insertion $master $port $corner max $slew]) / 2}]
            set early [expr {$target - [get_property $pin arrival_max_rise] - $inside}]
            if {$early < $block_clock_tolerance} {
                break
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $block_clock_buffer] block_clock_delay_$delay_index]
            set net [odb::dbNet_create $block block_clock_delay_net_$delay_index]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            [$buffer findITerm Y] connect $net
            set box [$iterm getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            incr delay_index
            estimate_parasitics -placement
        }
        puts [format "clock tree: %s/%s %d buffers, %.1f ps from the mean of %s" [$inst getName] $port $added $early $clock]
    }
}
if {$delay_index} {
    global_connect
    detailed_placement
    set_dont_touch [get_cells block_clock_delay_*]
}

# Port budgets count from the tree's mean arrival from here on, so the constraints are read again.
estimate_parasitics -placement
mark_clock_tree
read_constraints

detailed_placement
check_placement -verbose
report_clock_latency -digits 1
report_clock_skew -digits 1

run_hook clock_tree
save_stage
