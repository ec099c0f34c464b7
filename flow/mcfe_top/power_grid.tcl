add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The partitions' M5 supply pins end a little inside their outlines. An M6 strap that covers the end
# of a pin by a few nm leaves its via out, so the straps move up from the set offset until every pin
# end lies clear of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set pin_ends {}
foreach name $partition_names {
    set inst [$block findInst $name]
    set bottom [[$inst getBBox] yMin]
    set height [[$inst getMaster] getHeight]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    foreach net {VDD VSS} {
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M5"} continue
                foreach y [list [$box yMin] [$box yMax]] {
                    set y [expr {$flipped ? $height - $y : $y}]
                    lappend pin_ends [expr {double($bottom + $y) / $dbu}]
                }
            }
        }
    }
}
set pin_ends [lsort -unique -real $pin_ends]

proc m6_clear {offset} {
    set pair [expr {2 * $::m6_strap_width + $::m6_strap_spacing}]
    foreach end $::pin_ends {
        set low [expr {fmod($end - $::core_bottom - $offset + $::m6_strap_width / 2.0 + $::m6_via_clearance, $::m6_strap_pitch)}]
        if {$low < 0} {
            set low [expr {$low + $::m6_strap_pitch}]
        }
        if {$low < $pair + 2 * $::m6_via_clearance} {
            return 0
        }
    }
    return 1
}
set m6_offset $m6_strap_offset
while {![m6_clear $m6_offset]} {
    set m6_offset [expr {$m6_offset + $m6_offset_step}]
    if {$m6_offset > $m6_strap_offset + $m6_strap_pitch} {
        error "power grid: no M6 strap offset keeps clear of the [llength $pin_ends] partition pin ends"
    }
}
puts [format "power grid: M6 straps at offset %.3f um, clear of %d partition pin ends" $m6_offset [llength $pin_ends]]

# standard cells: rails on M1 and M2, straps on M5, then M6 and M7 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch \
    -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.128 -pitch $m7_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs the M6 to M7 cuts closer than the V6 spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions: their M5 supply pins meet the top's M6 straps
define_pdn_grid -macro -name partitions -instances $partition_names -halo {1.08 1.08 1.08 1.08} \
    -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs and regfiles: M5 straps across their M4 supply pins, up to the M6 straps
set memory_masters [list $sram_master $regfile_master]
define_pdn_grid -macro -name memories -cells $memory_masters -halo {1.08 1.08 1.08 1.08} \
    -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width $macro_strap_width -spacing 0.072 -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

