add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails on M1 and M2, straps on M5, then M6 and M7 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 2.0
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

