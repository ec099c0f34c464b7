lassign $argv report_dir
set modes [lrange $argv 1 end]
if {$report_dir eq "" || ![llength $modes]} {
    puts stderr "usage: route_reports.tcl REPORT_DIR MODE..."
    exit 2
}

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# a figure that must be reported, compared with a bound
proc bound {metrics path name test limit} {
    if {![dict exists $metrics $name]} {
        fail "$path: no figure $name"
        return
    }
    set value [dict get $metrics $name]
    if {![string is double -strict $value]} {
        fail "$path: $name reads $value"
    } elseif {![expr "$value $test $limit"]} {
        fail "$path: $name $value, bound $test $limit"
    }
}

foreach mode $modes {
    set path [file join $report_dir final_$mode.log]
    if {![file readable $path]} {
        fail "$path: no report"
        continue
    }
    set channel [open $path]
    set metrics {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^metric (\S+) (\S+)$} $line -> name value]} {
            dict set metrics $name $value
        }
    }
    close $channel

    # routing is clean, and timing met at both corners after extraction
    bound $metrics $path router_violations == 0
    bound $metrics $path wiring_faults == 0
    bound $metrics $path setup_wns >= 0
    bound $metrics $path hold_wns_slow >= 0
    bound $metrics $path hold_wns_fast >= 0
    if {[dict exists $metrics parasitics] && [dict get $metrics parasitics] ne "extracted"} {
        fail "$path: timed on [dict get $metrics parasitics] wires, not extracted ones"
    }

    # hold buffers within the level's share of the cell area
    if {[dict exists $metrics hold_area_cap_pct]} {
        bound $metrics $path hold_area_pct <= [dict get $metrics hold_area_cap_pct]
    } else {
        fail "$path: no figure hold_area_cap_pct"
    }
    puts "$path: [dict size $metrics] figures read"
}

if {$failures} {
    puts "route reports: $failures failures"
    exit 1
}
puts "route reports: pass"
