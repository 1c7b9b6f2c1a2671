source [file join [file dirname [info script]] top_setup.tcl]

# the func-mode swaps go onto the routed database, and the shift-mode
# swaps onto the result (ECO_SWAPS=shift)
set part [expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : "func"}]
if {$part eq "func"} {
    read_db $build_dir/$::env(TOP_ECO_SOURCE).odb
    set swap_file $build_dir/reports/eco_swaps.txt
} elseif {$part eq "shift"} {
    read_db $build_dir/eco.odb
    set swap_file $build_dir/reports/eco_shift_swaps.txt
} else {
    error "ECO_SWAPS is $part, not func or shift"
}
set block [ord::get_db_block]
set db [ord::get_db]

# Vt swaps found on the extracted parasitics, applied by odb alone so that
# every wire stays; each swap keeps the cell's footprint and pins
proc routed_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}
set routed_before [routed_nets $block]

set swaps [open $swap_file]
set count 0
while {[gets $swaps line] >= 0} {
    # names keep their escaped brackets, so the line is not read as a list
    if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
        error "unparsed swap line '$line'"
    }
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "swap '$line' names no instance or master"
    }
    if {![$inst swapMaster $master]} {
        error "$name cannot take $master_name"
    }
    incr count
}
close $swaps
puts "cells swapped: $count"

set unrouted [expr {$routed_before - [routed_nets $block]}]
if {$unrouted != 0} {
    error "$unrouted nets lost their wires in the swaps"
}
write_db $build_dir/eco.odb
