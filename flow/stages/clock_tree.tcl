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

# one tree for each clock
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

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
mark_clock_tree
read_constraints

estimate_parasitics -placement
detailed_placement
check_placement -verbose
report_clock_latency -digits 1
report_clock_skew -digits 1

run_hook clock_tree
save_stage
