lassign $argv design source target
set results [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

set rows {}
set missed {}
foreach path $results {
    if {![file exists $path]} {
        puts stderr "hold table: $path is missing"
        exit 1
    }
    set channel [open $path]
    set line [string trim [read $channel]]
    close $channel
    if {![regexp {^(\w+) (\w+) setup (-?[0-9.]+) hold (-?[0-9.]+)$} $line -> mode corner setup hold]} {
        puts stderr "hold table: no slack in $path"
        exit 1
    }
    lappend rows [format "%-6s  %-6s  %9s  %8s" $mode $corner $setup $hold]
    if {$hold < 0} {
        lappend missed "$mode at $corner"
    }
}
if {[llength $rows] == 0} {
    puts stderr "hold table: no timing results"
    exit 1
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

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "hold table: $target"
