package require json

lassign $argv design_file top budget threads boxes
set libraries [lrange $argv 5 end]
if {![string is integer -strict $budget] || ![llength $libraries]} {
    puts stderr "usage: eqcheck_previous_job.tcl DESIGN.json TOP BUDGET_S THREADS BOXES|- LIBERTY..."
    exit 2
}

set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel

set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]
if {![llength $clocks]} {
    puts stderr "eqcheck_previous_job.tcl: $design_file names no clock"
    exit 2
}

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

# both sides are netlists of the same synthesis settings, so every register must pair by name
set inputs {}
foreach netlist {in/previous.v in/current.v} {
    if {$boxes eq "-"} {
        lappend inputs "  - '$netlist'"
    } else {
        lappend inputs "  - \['$netlist', 'in/boxes.v'\]"
    }
}

puts "input_paths:"
puts [join $inputs \n]
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $libraries]"
puts "registers: paired"
puts "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
    puts "control_rule: off"
}
puts "budget_wall_s: $budget"
puts "threads: $threads"
puts "report_json: report.json"
puts "log_file: eqcheck_run.log"
