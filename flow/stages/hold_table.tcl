lassign $argv design source target
set results [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

proc fail {message} {
    puts stderr "hold table: $message"
    exit 1
}

# hold uncertainty of the target and the allowance for skew between clock ports in shift, in ps
set hold_uncertainty 8
set skew_allowance 50

set rows {}
set missed {}
set pairs [dict create]
set paths [dict create]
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
        if {[regexp {^pair (\w+) (\w+) setup (-?[0-9.]+|none) hold (-?[0-9.]+|none)$} $line -> launch capture setup hold]} {
            dict set pairs "$launch $capture" $corner [list $setup $hold]
        } elseif {[string match "path *" $line] && ![catch {llength $line} fields] && $fields == 7
            && [string is double -strict [lindex $line 3]] && [string is double -strict [lindex $line 4]]} {
            dict lappend paths $corner [lrange $line 1 end]
        } else {
            fail "unread line in $path: $line"
        }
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
    append text "against the launching one by more than the skew allowance (below) takes the excess off the\n"
    append text "hold slack, and advancing it takes its delay off the setup slack. The slack is the worst of\n"
    append text "the slow and the fast corner, and none means that no path joins the two clocks.\n\n"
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

# least hold paths of each pair at each corner. A path whose uncertainty falls short of the target's
# and the allowance would understate the skew that the chiplet must keep, so the table is refused.
set required [expr {$hold_uncertainty + $skew_allowance}]
dict for {key corners} $pairs {
    dict for {corner values} $corners {
        if {[lindex $values 1] ne "none" && ![dict exists $paths $corner]} {
            fail "no least hold paths at $corner for the pair $key"
        }
    }
}
dict for {corner entries} $paths {
    foreach entry $entries {
        lassign $entry launch capture slack uncertainty start end
        if {$uncertainty < $required - 0.05} {
            fail "hold uncertainty of $uncertainty ps from $launch to $capture at $corner ($start to $end),\
                less than the $required ps of the target and the skew allowance"
        }
    }
}
if {[dict size $paths]} {
    set title "Least hold paths between clocks in shift"
    append text "\n$title\n[string repeat = [string length $title]]\n\n"
    append text "For each ordered pair of different clocks, the three hold paths of least slack in shift are\n"
    append text "listed at each corner, each to its own end point. The slack is after an allowance of\n"
    append text "$skew_allowance ps for skew between clock ports, which the shift constraints set as hold uncertainty\n"
    append text "between every two different clocks ($required ps with the $hold_uncertainty ps of the hold target). Two clock\n"
    append text "ports may therefore be skewed by $skew_allowance ps and the slack of the paths between their clocks.\n"
    append text "Pairs that no path joins are left out.\n"
    foreach corner [lsort [dict keys $paths]] {
        set table {}
        foreach entry [lsort -index 0 [lsort -index 1 [lsort -real -index 2 [dict get $paths $corner]]]] {
            lassign $entry launch capture slack uncertainty start end
            lappend table [list $launch $capture $slack "``$start``" "``$end``"]
        }
        set widths {6 7 8 11 9}
        foreach row $table {
            set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
        }
        set rule [join [lmap width $widths {string repeat = $width}] "  "]
        set layout "%-[lindex $widths 0]s  %-[lindex $widths 1]s  %[lindex $widths 2]s  %-[lindex $widths 3]s  %-[lindex $widths 4]s"
        set caption "At the $corner corner"
        append text "\n$caption\n[string repeat - [string length $caption]]\n\n"
        append text "$rule\n[string trimright [format $layout Launch Capture "Hold ps" "Start point" "End point"]]\n$rule\n"
        foreach row $table {
            append text [string trimright [format $layout {*}$row]]\n
        }
        append text "$rule\n"
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "hold table: $target"
