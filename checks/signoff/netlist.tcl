set design $::env(DESIGN)
set in_db $::env(IN_DB)
set out $::env(OUT_NETLIST)

if {[file extension $in_db] eq ".def"} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $in_db
} else {
    read_db $in_db
}

# taps, fill and end caps have no function and no model
set skipped {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend skipped [$master getName]
        }
    }
}
write_verilog -remove_cells $skipped $out

# the levels keep their synchronizer modules under the same names, so every module but the level's
# own takes the level's name as a prefix. a netlist of the top can then be read together with those
# of its partitions.
set channel [open $out]
set text [read $channel]
close $channel
set renames {}
foreach {line name} [regexp -all -inline -line {^module (\S+)} $text] {
    if {$name eq $design} {
        continue
    }
    if {[string index $name 0] eq "\\"} {
        set new "\\${design}__[string range $name 1 end]"
    } else {
        set new "${design}__$name"
    }
    lappend renames "\nmodule $name " "\nmodule $new " "\n $name " "\n $new "
}
if {![regexp -line "^module $design " $text]} {
    error "netlist: no module $design in $out"
}
set channel [open $out w]
puts -nonewline $channel [string map $renames $text]
close $channel
puts "netlist: $design from [file tail $in_db], [expr {[llength $renames] / 4}] inner modules renamed"

# the flow marks a database once its clocks have a tree, and a DEF from a routed level has one too
set tree 0
if {[file extension $in_db] eq ".def"} {
    set tree [file exists [file rootname $in_db].spef]
} elseif {[odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built] ne "NULL"} {
    set tree 1
}
set channel [open [file join [file dirname $out] clock_tree_built] w]
puts $channel $tree
close $channel

# a level that is only placed has no extracted parasitics yet, so the checks can be tried on wires
# estimated from the placement, with the flow's own wire values.
if {![file exists [file rootname $in_db].spef]} {
    foreach lib $::env(CHECK_LIBS_SLOW) {
        read_liberty $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    source flow/$design/settings.tcl
    if {[info exists clock_wire_layer]} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
    set estimate [file join [file dirname $out] estimated.spef]
    estimate_parasitics -placement -spef_file $estimate
    puts "netlist: no extracted parasitics beside [file tail $in_db], placement estimate in [file tail $estimate]"
}
