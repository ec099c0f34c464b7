source flow/stages/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set next "NULL"
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set pin [[$input getMTerm] getName]
                if {$pin in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    error "scan stitch: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# scan flops with their place and clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set domain [clock_root [$inst findITerm CLK]]
    if {$domain ni $scan_domain_order} {
        error "scan stitch: [$inst getName] is clocked by $domain, which has no place in the chain order"
    }
    lappend flops [list $inst $x $y $domain]
}
if {![llength $flops]} {
    error "scan stitch: no scan flops"
}

# Flops of a domain that scan_tail pins to a chain all go to that chain. The rest are shared out in
# slabs of the core from west to east, each chain taking the slab nearest its pinned flops and the
# chains as even in length as the pinned flops allow. In its slab a chain walks each domain in turn, in
# bands from the north edge, where scan_in enters, to the south edge, where scan_out leaves.
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set shared {}
set pinned {}
foreach flop $flops {
    set domain [lindex $flop 3]
    if {[dict exists $scan_tail $domain]} {
        dict lappend pinned [dict get $scan_tail $domain] $flop
    } else {
        lappend shared $flop
    }
}
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set slab_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set key [expr {$core_left + ($chain + 0.5) * $core_width / $scan_chains}]
    if {[dict exists $pinned $chain]} {
        set sum 0.0
        foreach flop [dict get $pinned $chain] {
            set sum [expr {$sum + [lindex $flop 1]}]
        }
        set key [expr {$sum / [llength [dict get $pinned $chain]]}]
    }
    lappend slab_order [list $chain $key]
}
set shared [lsort -real -index 1 $shared]
set slab_order [lsort -real -index 1 $slab_order]
set members {}
set taken 0
set left [llength $shared]
foreach entry $slab_order {
    set chain [lindex $entry 0]
    set own [expr {[dict exists $pinned $chain] ? [llength [dict get $pinned $chain]] : 0}]
    set count [expr {max(0, min($left, $per_chain - $own))}]
    if {$entry eq [lindex $slab_order end]} {
        set count $left
    }
    set slab [lrange $shared $taken [expr {$taken + $count - 1}]]
    if {[dict exists $pinned $chain]} {
        lappend slab {*}[dict get $pinned $chain]
    }
    dict set members $chain $slab
    incr taken $count
    incr left -$count
}

set report [open $::env(REPORT_DIR)/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set slab [dict get $members $chain]
    set order {}
    foreach domain $scan_domain_order {
        set walk {}
        foreach flop $slab {
            lassign $flop inst x y flop_domain
            if {$flop_domain ne $domain} {
                continue
            }
            set band [expr {int(($core_top - $y) / $scan_band_height)}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend walk [list $band $key $inst $domain]
        }
        foreach step [lsort -integer -index 0 [lsort -real -index 1 $walk]] {
            lappend order [lrange $step 2 3]
        }
    }
    if {![llength $order]} {
        error "scan stitch: chain $chain has no flops"
    }

    # scan_in to the first flop, each QN to the next SI, a lockup latch where the clock changes
    set scan_in [$block findBTerm "${scan_in_port}\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${scan_in_port}\[$chain\]"]
        $scan_in connect $net
    }
    set previous_domain [lindex $order 0 1]
    set previous_inst ""
    set counts {}
    foreach step $order {
        lassign $step inst domain
        if {$domain ne $previous_domain} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_${chain}_$lockups"]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_net_${chain}_$lockups"]
            [$latch findITerm Q] connect $net
            $latch setLocation [[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]
            $latch setPlacementStatus PLACED
            puts $report "chain $chain lockup [$latch getName] from $previous_domain to $domain"
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [net_of [$inst findITerm QN] "scan_net_[$inst getId]"]
        dict incr counts $domain
        set previous_domain $domain
        set previous_inst $inst
    }

    # the last QN replaces the constant that the RTL ties to scan_out
    set scan_out [$block findBTerm "${scan_out_port}\[$chain\]"]
    set tied [$scan_out getNet]
    set driver [$tied getFirstOutput]
    if {$driver eq "NULL"} {
        $scan_out disconnect
        $scan_out connect $net
    } elseif {[[$driver getMTerm] getName] eq "Y" && [[$driver getInst] findITerm A] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    } else {
        error "scan stitch: [$scan_out getName] is driven by [[$driver getInst] getName], not by a tied buffer"
    }
    puts $report "chain $chain length [llength $order] domains $counts first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
}
close $report
puts "scan stitch: [llength $flops] flops in $scan_chains chains, $lockups lockup latches"
global_connect

run_hook scan_stitch
save_stage
