lassign $argv report_dir stage
set modes [lrange $argv 2 end]
if {$report_dir eq "" || $stage eq "" || ![llength $modes]} {
    puts stderr "usage: placement_reports.tcl REPORT_DIR STAGE MODE..."
    exit 2
}

# every one of these must be reported, and must be 0
set required {unconstrained_endpoints setup_check_findings illegal_macros unconnected_supply_pins supply_grid_faults placement_faults}

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

foreach mode $modes {
    set path [file join $report_dir ${stage}_$mode.log]
    if {![file readable $path]} {
        fail "$path: no report"
        continue
    }
    set channel [open $path]
    set text [read $channel]
    close $channel

    set metrics {}
    foreach line [split $text \n] {
        if {[regexp {^metric (\S+) (\S+)$} $line -> name value]} {
            dict set metrics $name $value
        }
        # the timer warns once for each SDC name or exception that finds nothing
        if {[regexp {^\[WARNING STA-\d+\] .*(not found|does nothing)} $line]} {
            fail "$path: constraint matches nothing: $line"
        }
    }
    foreach name $required {
        if {![dict exists $metrics $name]} {
            fail "$path: no figure $name"
        } elseif {![string is integer -strict [dict get $metrics $name]]} {
            fail "$path: $name reads [dict get $metrics $name]"
        } elseif {[dict get $metrics $name] != 0} {
            fail "$path: $name [dict get $metrics $name]"
        }
    }
    if {![dict exists $metrics placed] || [dict get $metrics placed] != 1} {
        fail "$path: not every cell is placed"
    }
    puts "$path: [dict size $metrics] figures read"
}

if {$failures} {
    puts "placement reports: $failures failures"
    exit 1
}
puts "placement reports: pass"
