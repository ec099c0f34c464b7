source flow/stages/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]

proc in_modules {inst patterns} {
    set module [$inst getModule]
    while {$module ne "NULL" && $module ne [[ord::get_db_block] getTopModule]} {
        foreach pattern $patterns {
            if {[string match $pattern [$module getName]]} {
                return 1
            }
        }
        set module [[$module getModInst] getParent]
    }
    return 0
}

# Each plain flip-flop takes the scan flop of the same size and edge, which has the same QN output.
# Synchroniser stages stay plain and outside the chains.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge size suffix]} {
        continue
    }
    if {[in_modules $inst $sync_modules]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_$suffix]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin for $name"
    }

    # The scan flop has two more pins, so it replaces the flop under the same name, module and nets.
    set inst_name [$inst getName]
    set module [$inst getModule]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name 0 $module]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
}
puts "scan swap: $swapped flip-flops swapped, $kept synchroniser stages kept plain"

run_hook scan_swap
save_stage
