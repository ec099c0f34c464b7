package require json

lassign $argv design_file findings_file top budget threads constants
set libraries [lrange $argv 6 end]
if {$findings_file eq "" || ![string is integer -strict $budget] || ![llength $libraries]} {
    puts stderr "usage: eqcheck_job.tcl DESIGN.json FINDINGS TOP BUDGET_S THREADS NAME=VALUE,... LIBERTY..."
    exit 2
}

set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel

# every clock of the design counts, and with more than one the pulse guards are off
set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]
if {![llength $clocks]} {
    puts stderr "eqcheck_job.tcl: $design_file names no clock"
    exit 2
}

# An x that the reference holds, where the RTL leaves a value open, may then take any value.
set channel [open $findings_file]
set golden_x free
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $channel

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set held {}
foreach pair [split $constants ,] {
    lassign [split $pair =] name value
    lappend held "$name: $value"
}

puts "input_paths:"
puts {  - ['in/ref.v', 'in/ref.v.boxes']}
puts {  - ['in/compared.v', 'in/ref.v.boxes']}
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $libraries]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
    puts "control_rule: off"
}
puts "constants: \{[join $held {, }]\}"
puts {hints: ['in/stages']}
puts "budget_wall_s: $budget"
puts "threads: $threads"
puts "report_json: report.json"
puts "log_file: eqcheck_run.log"
