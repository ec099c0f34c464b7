lassign $argv design source target
set results [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

proc fail {message} {
    puts stderr "hold table: $message"
    exit 1
}

set rows {}
set missed {}
set pairs [dict create]
foreach path $results {
    if {![file exists $path]} {
        fail "$path is missing"
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {![regexp {^(\w+) (\w+) setup (-?[0-9.]+) hold (-?[0-9.]+)$} [lindex $lines 0] -> mode corner setup hold]} {
        fail "no slack in $path"
    }
    lappend rows [format "%-6s  %-6s  %9s  %8s" $mode $corner $setup $hold]
    if {$hold < 0} {
        lappend missed "$mode at $corner"
    }
    foreach line [lrange $lines 1 end] {
        if {![regexp {^pair (\w+) (\w+) setup (-?[0-9.]+|none) hold (-?[0-9.]+|none)$} $line -> launch capture setup hold]} {
            fail "unread line in $path: $line"
        }
        dict set pairs "$launch $capture" $corner [list $setup $hold]
    }
}
if {[llength $rows] == 0} {
    fail "no timing results"
}

set rule "======  ======  =========  ========"
append text "\nWorst slack of $design\n"
append text [string repeat = [string length "Worst slack of $design"]]\n\n
append text "Each mode is timed at each corner in a session of its own, on the hand-off netlist and SPEF\n"
append text "with propagated clocks. Setup at the fast corner is given for completeness.\n\n"
append text "$rule\n[format "%-6s  %-6s  %9s  %8s" Mode Corner "Setup ps" "Hold ps"]\n$rule\n"
append text [join $rows \n]\n$rule\n\n
if {[llength $missed]} {
    append text "Hold is missed in [join $missed {, }].\n"
} else {
    append text "Hold is met in every mode at every corner above.\n"
}

# paths between clocks in shift, where the chiplet's skew between clock ports counts
if {[dict size $pairs]} {
    set title "Paths between clocks in shift"
    append text "\n$title\n[string repeat = [string length $title]]\n\n"
    append text "In shift all clock ports carry the one tester clock. Delaying the capturing clock's port\n"
    append text "against the launching one takes its delay off the hold slack below, and advancing it takes\n"
    append text "it off the setup slack. The slack is the worst of the slow and the fast corner, and none\n"
    append text "means that no path joins the two clocks.\n\n"
    set rule "=========  =========  =========  ========"
    append text "$rule\n[format "%-9s  %-9s  %9s  %8s" Launch Capture "Setup ps" "Hold ps"]\n$rule\n"
    foreach key [lsort [dict keys $pairs]] {
        set worst [list none none]
        dict for {corner values} [dict get $pairs $key] {
            foreach index {0 1} {
                set value [lindex $values $index]
                set held [lindex $worst $index]
                if {$value ne "none" && ($held eq "none" || $value < $held)} {
                    lset worst $index $value
                }
            }
        }
        append text [format "%-9s  %-9s  %9s  %8s" {*}$key {*}$worst]\n
    }
    append text "$rule\n"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "hold table: $target"
