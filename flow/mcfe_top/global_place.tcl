# The channel-side units of each crossing (completion FIFO, read-slot side
# array, slot and response control, channel reset and synchronizers) are
# fenced into a box in their own band, west of the band's regfile columns and
# level with its partition. Left free, the placer drew them to the response
# packer, up to 250 um from the band, and each channel clock then spread over
# the whole die. A region is closed to all other cells, so the box is sized to
# its members at the fence density. The members are taken after the scan swap,
# which replaces the flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence_units {u_completion_fifo u_side u_slots u_response u_chan u_free_fifo
    u_chan_reset u_chan_reset_at_link u_link_reset u_link_reset_at_chan
    u_sync_chan_half u_sync_link_half u_sync_flush}
set fence_members {}
set fence_area {}
set band_regfile_x {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^g_band\\?\[(\d+)\\?\]\.u_xing\.(.*)$} [$inst getName] -> band rest]} continue
    if {[$master isBlock]} {
        set x [[$inst getBBox] xMin]
        if {![dict exists $band_regfile_x $band] || $x < [dict get $band_regfile_x $band]} {
            dict set band_regfile_x $band $x
        }
        continue
    }
    set path [split $rest .]
    if {[llength $path] > 1 && [lindex $path 0] ni $fence_units} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $fence_area $band]} {
        set area [expr {$area + [dict get $fence_area $band]}]
    }
    dict set fence_area $band $area
    dict lappend fence_members $band $inst
}

set grid_x [expr {round($placement_grid_x * $dbu)}]
set grid_y [expr {round($placement_grid_y * $dbu)}]
foreach name $partition_names band {0 1 2 3} {
    if {![dict exists $fence_members $band] || ![dict exists $band_regfile_x $band]} {
        error "fences: band $band has no channel-side crossing cells or no regfiles"
    }
    set partition [[$block findInst $name] getBBox]
    set height [expr {round($fence_height / $placement_grid_y) * $grid_y}]
    set width [expr {int(ceil([dict get $fence_area $band] / $fence_density / ($height / double($dbu)) / $placement_grid_x)) * $grid_x}]
    set right [expr {([dict get $band_regfile_x $band] - round($regfile_channel * $dbu)) / $grid_x * $grid_x}]
    set low [expr {(([$partition yMin] + [$partition yMax]) / 2 - $height / 2) / $grid_y * $grid_y}]
    set region [odb::dbRegion_create $block crossing_$band]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {$right - $width}] $low $right [expr {$low + $height}]
    set group [odb::dbGroup_create $region crossing_$band]
    foreach inst [dict get $fence_members $band] {
        $group addInst $inst
    }
    puts [format "fences: band %d holds %d cells, %.1f um2, in %.2f x %.2f um at x %.2f, y %.2f" $band \
        [llength [dict get $fence_members $band]] [dict get $fence_area $band] [expr {double($width) / $dbu}] \
        [expr {double($height) / $dbu}] [expr {double($right - $width) / $dbu}] [expr {double($low) / $dbu}]]
}
