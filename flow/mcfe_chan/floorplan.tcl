set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# core in whole rows and sites
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $core_site]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: cells [format %.1f $cell_area] um2, core $core_sites sites x $core_rows rows,\
    [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um,\
    utilization [format %.1f [expr {100 * $cell_area / ($core_width * $core_height)}]]%"

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# The west and east edges carry some 600 pins each on M4, one every two tracks. A strip along each is
# kept clear of logic, so that the pins' wires drop to the cells' layers clear of the densest pin access.
# The strips are soft because the row-end taps inside them are fixed.
set keepout_low [expr {int(round($core_margin * $dbu))}]
set keepout_high [expr {int(round(($core_margin + $core_height) * $dbu))}]
set endcap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
set west_edge [expr {int(round($core_margin * $dbu)) + $endcap_width}]
set east_edge [expr {int(round(($core_margin + $core_width) * $dbu)) - $endcap_width}]
set depth [expr {int(round($edge_keepout_depth * $dbu))}]
foreach {x1 x2} [list $west_edge [expr {$west_edge + $depth}] [expr {$east_edge - $depth}] $east_edge] {
    set blockage [odb::dbBlockage_create $block $x1 $keepout_low $x2 $keepout_high]
    $blockage setSoft
}
