set design $::env(DESIGN)
set in_db $::env(IN_DB)
set slvt_limit $::env(SLVT_MAX_PCT)
set channel_limit $::env(CHANNEL_MAX_UM)
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

if {[file extension $in_db] eq ".def"} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $in_db
} else {
    read_db $in_db
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}

# cells by threshold, and the area of cells and macros; partitions, taps, end caps and fill aside
set cells 0
set slvt 0
set cell_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock] && [$master getName] ni $::env(MACROS)} {
        lappend partitions $inst
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
if {!$cells} {
    puts "FAIL targets: no standard cells in $in_db"
    exit 1
}

# SLVT share
set slvt_pct [expr {100.0 * $slvt / $cells}]
set line "slvt: $slvt of $cells cells, [format %.2f $slvt_pct]%, limit $slvt_limit%"
if {$slvt_pct > $slvt_limit} {
    fail $line
} else {
    puts $line
}

# the partitions, the channels between them and the strip east of them form one stack, which is
# not the top's own area.
set core [$block getCoreArea]
set stack_area 0.0
if {[llength $partitions]} {
    set left [$core xMax]
    set bottom [$core yMax]
    set top [$core yMin]
    foreach inst $partitions {
        set box [$inst getBBox]
        set left [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set top [expr {max($top, [$box yMax])}]
    }
    set stack_area [expr {[um [expr {[$core xMax] - $left}]] * [um [expr {$top - $bottom}]]}]
}
set own_area [expr {[um [$core dx]] * [um [$core dy]] - $stack_area}]
puts [format "utilization: %.2f%% of the level's own core area (%.1f um2 of cells and macros in %.1f um2)" \
    [expr {100.0 * $cell_area / $own_area}] $cell_area $own_area]

# channels between neighbouring partitions
if {[llength $partitions] < 2} {
    puts "channels: [llength $partitions] partitions, so no channel between partitions"
} else {
    set boxes {}
    foreach inst $partitions {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set boxes [lsort -integer -index 2 $boxes]
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
        lassign $lower lower_name lower_left - lower_right lower_top
        lassign $upper upper_name upper_left upper_bottom upper_right
        set gap [um [expr {$upper_bottom - $lower_top}]]
        set line [format "channel: %s to %s %.2f um, limit %.1f um" $lower_name $upper_name $gap $channel_limit]
        if {$upper_left >= $lower_right || $upper_right <= $lower_left} {
            fail "channel: $lower_name and $upper_name are not stacked"
        } elseif {$gap < 0 || $gap > $channel_limit} {
            fail $line
        } else {
            puts $line
        }
    }
}

if {$failures} {
    puts "FAIL targets: $design, $failures failures"
    exit 1
}
puts "pass targets: $design"
