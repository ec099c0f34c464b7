set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    expr {int(round($value * $::dbu))}
}

proc to_um {value} {
    expr {double($value) / $::dbu}
}

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# partitions by name, macros by master
set partitions {}
foreach name $partition_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
        error "floorplan: no $partition_master instance named $name"
    }
    lappend partitions $inst
}
set partition_width [to_um [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [to_um [[[lindex $partitions 0] getMaster] getHeight]]

set srams {}
set regfiles {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    switch -- [$master getName] \
        $sram_master {lappend srams $inst; set macro_area [expr {$macro_area + $area}]} \
        $regfile_master {lappend regfiles $inst; set macro_area [expr {$macro_area + $area}]} \
        $partition_master {} \
        default {set cell_area [expr {$cell_area + $area}]}
}
if {[llength $srams] != 4 || [llength $regfiles] != 32} {
    error "floorplan: found [llength $srams] $sram_master and [llength $regfiles] $regfile_master, expected 4 and 32"
}

# the partitions with their channels and east strip form one stack beside the top's own cells and macros
set band_pitch [snap [expr {$partition_height + $partition_channel_max}] $placement_grid_y]
if {$core_height < 4 * $partition_height + 3 * $partition_channel_min + 2 * $macro_halo} {
    error "floorplan: core height $core_height um holds no stack of four partitions"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, partitions %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site $core_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# the macro placer needs the tracks before the memories go in
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]

proc place_fixed {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

# A mirrored memory has its M4 pins off the tracks unless it moves by a few nm, which the macro
# placer does.
proc place_memory {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# partition stack on the east edge, u_chan0 at the north
set channel [expr {min($band_pitch - $partition_height, ($core_height - 4 * $partition_height - 2 * $macro_halo) / 3.0)}]
set band_pitch [snap [expr {$partition_height + $channel}] $placement_grid_y]
set channel [expr {$band_pitch - $partition_height}]
set stack_height [expr {4 * $partition_height + 3 * $channel}]
set partition_x [snap [expr {$core_right - $partition_east_gap - $partition_width}] $placement_grid_x]
set top_y [snap [expr {($core_top + $core_bottom + $stack_height) / 2.0 - $partition_height}] $placement_grid_y]
set band_bottoms {}
foreach inst $partitions {
    set y [expr {$top_y - [llength $band_bottoms] * $band_pitch}]
    place_fixed $inst $partition_x $y R0
    lappend band_bottoms $y
}
puts [format "floorplan: partitions at x %.3f, channels %.2f um" $partition_x $channel]
set beside_stack [expr {$core_width * $core_height - ($partition_width + $partition_east_gap) * $stack_height}]
set beside_partitions [expr {$core_width * $core_height - 4 * $partition_width * $partition_height}]
puts [format "floorplan: top utilization %.1f%% beside the partition stack, %.1f%% of the core less the partitions" \
    [expr {100 * ($cell_area + $macro_area) / $beside_stack}] [expr {100 * ($cell_area + $macro_area) / $beside_partitions}]]

# a regfile belongs to the band of the partition whose wb_rdata it drives
# (write buffer) or whose rb_wdata it takes (read buffer), and the bit slice
# on that pin gives its column
proc partition_pin {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[[$other getInst] getName] in $::partition_names} {
            return [list [lsearch $::partition_names [[$other getInst] getName]] [[$other getMTerm] getName]]
        }
    }
    return {}
}

set bands {}
foreach inst $regfiles {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set found [partition_pin $iterm]
        if {[llength $found]} break
    }
    if {![regexp {^(wb_rdata|rb_wdata)\[(\d+)\]$} [lindex $found 1] -> bus bit]} {
        error "floorplan: [$inst getName] connects to no partition's wb_rdata or rb_wdata"
    }
    set kind [expr {$bus eq "wb_rdata" ? "write" : "read"}]
    dict lappend bands [lindex $found 0],$kind [list [expr {$bit / 64}] $inst]
}

# write buffers over read buffers, in four columns west of each partition
# with routing channels between the columns
# both rows are mirrored so that the pins, in the lower 20 um of the west
# edge, face the channel above and the strip between the rows
set regfile_width [to_um [[[lindex $regfiles 0] getMaster] getWidth]]
set regfile_height [to_um [[[lindex $regfiles 0] getMaster] getHeight]]
set strip [expr {($band_pitch - 2 * $regfile_height) / 2.0}]
foreach bottom $band_bottoms n {0 1 2 3} {
    set write_y [snap [expr {$bottom + $partition_height + $channel / 2.0 - $strip - $regfile_height}] $placement_grid_y]
    set read_y [snap [expr {$write_y - $strip - $regfile_height}] $placement_grid_y]
    set read_y [expr {max($read_y, ceil(($core_bottom + $macro_halo) / $placement_grid_y) * $placement_grid_y)}]
    foreach kind {write read} y [list $write_y $read_y] {
        if {![dict exists $bands $n,$kind] || [llength [dict get $bands $n,$kind]] != 4} {
            error "floorplan: band $n has no four $kind buffers"
        }
        foreach slice [lsort -integer -index 0 [dict get $bands $n,$kind]] {
            lassign $slice column inst
            set x [expr {$partition_x - $partition_west_gap - ($column + 1) * $regfile_width - $column * $regfile_channel}]
            place_memory $inst [snap $x $placement_grid_x] $y MX
        }
    }
}

# bias SRAMs flush with the west edge, two north and two south of the link
# ports, turned so that their pins face the route unit east of them
# the two of a pair stand one halo apart, since abutting SRAMs leave their
# end pins no room for the router
set link_port_span [expr {([llength [get_ports {lnk_*}]] + 8) * $link_pin_pitch}]
set middle [expr {($core_top + $core_bottom) / 2.0}]
set sram_height [to_um [[[lindex $srams 0] getMaster] getHeight]]
set sram_pitch [expr {$sram_height + $macro_halo}]
set north [expr {ceil(($middle + $link_port_span / 2.0) / $placement_grid_y) * $placement_grid_y}]
set south [snap [expr {$middle - $link_port_span / 2.0 - $sram_pitch - $sram_height}] $placement_grid_y]
if {$north + $sram_pitch + $sram_height > $core_top || $south < $core_bottom} {
    error "floorplan: the bias SRAMs and the link ports need more than the [format %.1f $core_height] um of core height"
}
set sram_x [expr {ceil($core_left / $placement_grid_x) * $placement_grid_x}]
set srams [lsort -index 0 [lmap inst $srams {list [$inst getName] $inst}]]
foreach pair $srams y [list [expr {$north + $sram_pitch}] $north [expr {$south + $sram_pitch}] $south] {
    place_memory [lindex $pair 1] $sram_x $y MY
}

# rows keep a halo from every macro, and pieces under 14 um beside a macro are dropped
# the strip east of the partitions stays for the buffers of the controller
# ports, and tapcell caps each of its short rows with taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set east_strip [to_dbu [expr {$partition_x + $partition_width}]]
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $east_strip} continue
    if {[$box dx] < [to_dbu $row_min_width]} {
        odb::dbRow_destroy $row
        incr dropped
    }
}
puts "floorplan: $dropped row pieces under $row_min_width um dropped"

# the global placer keeps the top's cells within reach of the partitions'
# west pins, since cells that it spreads to the far ends of the channels and
# into the east strip set the insertion of the link clock; the blockage is
# soft, so the port buffers still go into the east strip
set reach [expr {$partition_x + $channel_reach}]
set blockage [odb::dbBlockage_create $block [to_dbu $reach] [to_dbu $core_bottom] [to_dbu $core_right] [to_dbu $core_top]]
$blockage setSoft
puts [format "floorplan: no global placement east of x %.3f um" $reach]
