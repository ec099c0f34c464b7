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
close $channel
puts [format "handoff timing: %s %s %s setup %.1f ps, hold %.1f ps" $design $session_mode $corner $setup $hold]
