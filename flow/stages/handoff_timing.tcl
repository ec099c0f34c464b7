# One mode at one corner in a session of its own, on the hand-off SPEF, so that each corner's worst
# slack is read as the chiplet's timer would read it.
source flow/stages/load.tcl

if {$::parasitics ne "extracted"} {
    error "handoff timing: no SPEF for $design"
}
set corner [lindex $corners 0]
set setup [worst_slack -max]
set hold [worst_slack -min]
set channel [open $::env(OUT_TIMING) w]
puts $channel [format "%s %s setup %.1f hold %.1f" $session_mode $corner $setup $hold]
puts [format "handoff timing: %s %s %s setup %.1f ps, hold %.1f ps" $design $session_mode $corner $setup $hold]

# In shift every clock port carries the one tester clock, so the skew that the chiplet adds between
# two ports comes off the slack of the paths between their clocks: hold where the capturing clock is
# late, setup where it is early.
if {$session_mode eq "shift"} {
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
    }
    set clocks [lsort $clocks]
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch eq $capture} {
                continue
            }
            set slacks {}
            foreach check {max min} {
                set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                    -path_delay $check -group_path_count 1]
                if {[llength $paths] == 0} {
                    lappend slacks none
                } else {
                    lappend slacks [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
                }
            }
            puts $channel "pair $launch $capture setup [lindex $slacks 0] hold [lindex $slacks 1]"

            # least hold paths of the pair, each to its own end point. A path end gives no uncertainty
            # of its own, so it is taken as the required time less the capture clock's arrival and
            # the check's margin, with the pessimism removal added back.
            set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay min -group_path_count 3 -endpoint_path_count 1]
            foreach path $paths {
                set uncertainty [expr {[$path data_required_time] - [$path target_clk_arrival] - [$path margin] \
                    + [$path check_crpr]}]
                puts $channel [list path $launch $capture [format %.1f [sta::time_sta_ui [$path slack]]] \
                    [format %.1f [sta::time_sta_ui $uncertainty]] [get_full_name [$path startpoint]] \
                    [get_full_name [$path endpoint]]]
            }
        }
    }
}
close $channel
