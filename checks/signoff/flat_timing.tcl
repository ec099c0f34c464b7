source checks/signoff/flat_load.tcl

# a level that is only placed has no tree of its own yet, so a trial on it times ideal clocks
if {!$clock_tree_built} {
    unset_propagated_clock [all_clocks]
    puts "clocks: ideal, since $design has no clock tree yet"
}

# setup at the slow corner, hold at every corner
set report [file join $::env(CHECK_DIR) flat_${mode}_$corner.txt]
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set channel [open $report w]
foreach check $checks {
    set name [dict get {max setup min hold} $check]
    set worst [worst_slack -$check]
    set total [total_negative_slack -$check]
    if {![string is double -strict $worst] || abs($worst) > 1e9} {
        fail "$mode $corner $name: no slack, so nothing was timed"
        continue
    }
    set line [format "%s %s %s: worst %.1f ps, total %.1f ps" $mode $corner $name $worst $total]
    puts $line
    puts $channel $line
    if {$worst < 0} {
        fail $line
    }
    with_output_to_variable paths {
        report_checks -path_delay $check -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 1
    }
    puts $channel $paths
}
close $channel
puts "paths: $report"

finish "flat timing: $design, $mode at $corner, $parasitics parasitics"
