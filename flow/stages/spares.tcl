source flow/stages/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]

# one group: gates for a metal-only fix, tied low through its own tie cell
set spare_group {
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    inv2 INVx2_ASAP7_75t_R
    inv4 INVx4_ASAP7_75t_R
    buf2 BUFx2_ASAP7_75t_R
    buf4 BUFx4_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    inv1 INVx1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}
set group_width 0
set spare_masters {}
dict for {function name} $spare_group {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    dict set spare_masters $function $master
    incr group_width [$master getWidth]
}

# registers by grid square
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set registers {}
set squares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend registers [list $x $y]
    dict lappend squares [expr {($x - $x0) / $pitch}],[expr {($y - $y0) / $pitch}] [list $x $y]
}
if {![llength $registers]} {
    error "spares: no registers in $design"
}

# A group stands at the register nearest the middle of each grid square that holds registers, so it
# lies where cells can be placed. Registers left beyond the reach then get a group of their own.
set sites {}
foreach key [lsort [dict keys $squares]] {
    lassign [split $key ,] column row
    set middle_x [expr {$x0 + $column * $pitch + $pitch / 2}]
    set middle_y [expr {$y0 + $row * $pitch + $pitch / 2}]
    set best ""
    set best_distance 0
    foreach point [dict get $squares $key] {
        lassign $point x y
        set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    lappend sites $best
}
proc square_of {x y} {
    return [expr {($x - $::x0) / $::pitch}],[expr {($y - $::y0) / $::pitch}]
}
proc add_site {point} {
    lappend ::sites $point
    dict lappend ::site_squares [square_of {*}$point] $point
}
set site_squares {}
foreach point $sites {
    dict lappend site_squares [square_of {*}$point] $point
}

# the reach is below the pitch, so the squares around a register hold every site within it
proc nearest_site {x y} {
    set best 1e12
    lassign [split [square_of $x $y] ,] column row
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![dict exists $::site_squares $key]} {
                continue
            }
            foreach site [dict get $::site_squares $key] {
                lassign $site sx sy
                set best [expr {min($best, hypot($sx - $x, $sy - $y))}]
            }
        }
    }
    return $best
}
set grid_groups [llength $sites]
foreach point $registers {
    if {[nearest_site {*}$point] > $reach} {
        add_site $point
    }
}
puts "spares: [llength $sites] groups, $grid_groups on the $spare_pitch um grid and [expr {[llength $sites] - $grid_groups}] added for registers beyond $spare_reach um"

# cells of a group side by side on the site, inputs on the group's tie-low net
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set number 0
set area 0.0
foreach site $sites {
    lassign $site x y
    set tie [odb::dbNet_create $block spare_${number}_tie]
    set left [expr {$x - $group_width / 2}]
    set y [expr {$y - $row_height / 2}]
    dict for {function master} $spare_masters {
        set inst [odb::dbInst_create $block $master spare_${number}_$function]
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [$master getWidth]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {$function eq "tielo" || [$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie
            }
        }
        $inst setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    incr number
}
global_connect

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
puts [format "spares: %d cells, %.1f um2, %.2f%% of the standard-cell area" \
    [expr {$number * [dict size $spare_masters]}] $area [expr {100.0 * $area / $cell_area}]]

run_hook spares
save_stage
