# clock-path slew limits of the constraints are noted as the SDC sets them, so that the slew at
# every pin of each tree can be held to its own clock's limit.
set clock_path_limits {}
rename ::set_max_transition ::constraints_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -glob $args -*]
        set limit [lindex $words 0]
        foreach clock [lindex $words 1] {
            set name [get_name $clock]
            if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
                dict set ::clock_path_limits $name $limit
            }
        }
    }
    uplevel 1 [list ::constraints_set_max_transition {*}$args]
}

source checks/signoff/flat_load.tcl

set level_skew $::env(LEVEL_SKEW_PS)
set level_insertion $::env(LEVEL_INSERTION_PS)
set hierarchy_skew $::env(HIERARCHY_SKEW_PS)
set hierarchy_insertion $::env(HIERARCHY_INSERTION_PS)

# sinks: register and latch clock pins, and the clock pins of macros; a register that drives a
# clock, such as a divider, is part of the tree and no sink
set sinks [all_registers -clock_pins]
foreach master $::env(MACROS) {
    foreach inst [get_cells -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
                lappend sinks $pin
            }
        }
    }
}

# late rising arrival at each sink, with the constraints' derates, by clock and by level
set arrivals {}
set drivers 0
foreach pin $sinks {
    set inst [get_cells -of_objects $pin]
    set driver 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            set driver 1
        }
    }
    if {$driver} {
        incr drivers
        continue
    }
    set name [get_full_name $pin]
    set owner level
    foreach block $block_instances {
        if {[string first "$block/" $name] == 0} {
            set owner $block
        }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "$name has no clock arrival"
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] $owner $arrival
    }
}
puts "sinks: [expr {[llength $sinks] - $drivers}] clock pins, $drivers registers that drive a clock left out"
if {![dict size $arrivals]} {
    fail "no clock reaches a sink"
}

proc spread {values} {
    list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set report [open [file join $::env(CHECK_DIR) clock_tree_${mode}_$corner.txt] w]
puts $report [format "%-10s %-10s %6s %9s %9s %7s  %s" clock scope sinks earliest insertion skew verdict]
proc judge {clock scope values skew_limit insertion_limit} {
    lassign [spread $values] count earliest latest
    set skew [expr {$latest - $earliest}]
    set verdict pass
    if {$skew > $skew_limit || $latest > $insertion_limit} {
        set verdict "over $skew_limit ps skew or $insertion_limit ps insertion"
        fail "$::mode $::corner $clock $scope: skew [format %.1f $skew] ps, insertion [format %.1f $latest] ps"
    }
    set line [format "%-10s %-10s %6d %9.1f %9.1f %7.1f  %s" $clock $scope $count $earliest $latest $skew $verdict]
    puts $::report $line
    puts "$::mode $::corner $line"
}

dict for {clock owners} $arrivals {
    set own {}
    set all {}
    foreach {owner arrival} $owners {
        lappend all $arrival
        if {$owner eq "level"} {
            lappend own $arrival
        }
    }
    if {[llength $own]} {
        judge $clock level $own $level_skew $level_insertion
    }
    if {[llength $own] != [llength $all]} {
        judge $clock hierarchy $all $hierarchy_skew $hierarchy_insertion
    }
}

# slew at every pin of each tree: buffer, inverter and gate pins down to the sinks, across partition
# boundaries.
proc clock_network {clock} {
    set pins {}
    set nets {}
    foreach source [get_property $clock sources] {
        lappend nets {*}[get_nets -of_objects $source]
    }
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                continue
            }
            if {[get_property $pin is_hierarchical]} {
                set inner [get_nets -quiet [get_full_name $pin]]
                if {![llength $inner]} {
                    fail "clock network: no net inside [get_full_name $pin]"
                }
                lappend nets {*}$inner
                continue
            }
            lappend pins $pin
            set inst [get_cells -of_objects $pin]
            if {[get_property $pin is_register_clock] || [get_property $inst ref_name] in $::env(MACROS)
                || [llength [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]]} {
                continue
            }
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                lappend pins $output
                lappend nets {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
    return $pins
}

if {![dict size $clock_path_limits]} {
    puts "clock-path slew: the constraints set no set_max_transition -clock_path, so no limit applies"
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst 0.0
    set worst_pin ""
    set over 0
    set limit [expr {[dict exists $clock_path_limits $name] ? [dict get $clock_path_limits $name] : ""}]
    set pins [clock_network $clock]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
            if {$over <= 5} {
                puts "$mode $corner $name: [get_full_name $pin] slew [format %.1f $slew] ps"
            }
        }
    }
    set line [format "%s %s %s clock-path slew: %d pins, worst %.1f ps at %s" $mode $corner $name [llength $pins] $worst $worst_pin]
    if {$limit eq ""} {
        puts "$line, no limit"
    } elseif {$over} {
        fail "$line, $over pins over $limit ps"
    } else {
        puts "$line, limit $limit ps"
    }
    puts $report $line
}
close $report

finish "clock tree: $design at $corner, $parasitics parasitics"
