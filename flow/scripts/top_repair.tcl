source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
source [file join [file dirname [info script]] .. top settings_repair.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] shift_timing.tcl]
source [file join [file dirname [info script]] clock_pins.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/routed.odb
set block [ord::get_db_block]
set_thread_count $route_threads

# parasitics of the routed wires, one set for both corners
set spef $build_dir/reports/repair_routed.spef
read_routed_parasitics $spef

set ::clock_tree_built 1
read_sdc_checked constraints/irc_top.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/repair_electrical_before.txt

# pins, masters and places of every net's cells, to find the nets that the
# repair touches
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}
set masters [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}

global_route -start_incremental

# scan order at synchronizers
# A chain that leaves a synchronizer's first stage for anything but its
# second stage fails the crossing check (run top_signoff_02). The first
# stage's chain successor moves behind the second stage, which takes the
# first stage's output as its scan input, and the second stage's old
# successor takes the second stage's old scan input.
proc scan_successors {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set name [[$iterm getInst] getName]
        if {$pin eq "SI" || [string match scan_in* $pin]
            || [string match scan_hold_* $name] || [string match scan_output_buffer_* $name]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set relinked 0
foreach first [$block getInsts] {
    set name [$first getName]
    if {![string match *_sync/stage1\$* $name] || [$first findITerm SI] eq "NULL"} {
        continue
    }
    set second [$block findInst [string map {/stage1$ /q$} $name]]
    if {$second eq "NULL" || [$second findITerm SI] eq "NULL"} {
        error "$name has no scan second stage"
    }
    set first_out [[$first findITerm QN] getNet]
    set second_out [[$second findITerm QN] getNet]
    set second_in [[$second findITerm SI] getNet]
    if {$second_in eq $first_out} {
        continue
    }
    set first_next [scan_successors $first_out]
    set second_next [scan_successors $second_out]
    foreach iterm $first_next {
        $iterm disconnect
        $iterm connect $second_out
    }
    [$second findITerm SI] disconnect
    [$second findITerm SI] connect $first_out
    foreach iterm $second_next {
        $iterm disconnect
        $iterm connect $second_in
    }
    puts "scan chain now runs [$first getName] -> [$second getName]"
    incr relinked
}
puts "synchronizers relinked in the scan chains: $relinked"

# port registers clocked off their stream's mean
report_worst_slack -max -digits 1
move_port_registers_to_mean $block $port_skew_streams $port_skew_target $port_skew_reach
# buffers of a leaf whose only load was a moved register
remove_unloaded_clock_buffers $block

# slew and capacitance on the extracted wires
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -verbose

# hold at FF in both modes
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $repair_hold_margin -verbose
time_shift_mode
repair_timing -hold -hold_margin $repair_hold_margin -verbose
time_functional_mode
set_dont_use $dont_use
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/repair_electrical_repaired.txt

# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that their neighbours keep their wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
}
puts "nets touched by the repair: [llength $touched]"
global_route -end_incremental -verbose

# Every signal net is routed again in detail on its guides: the first
# global route's for the nets that the repair left alone, new ones for the
# touched nets. With the guides kept and the old wires in place the router
# routed every net a second time over its wires (4,086,651 violations and
# a crash, run top_route_03); with only the touched nets guided and every
# other wire kept it counted 1,230,660 violations a fifth of the way
# through its first pass and was stopped (run top_repair_01).
set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "net [$net getName] has no global route"
        incr unguided
    }
}
if {$unguided > 0} {
    error "$unguided nets have no global route"
}

check_placement -verbose
write_db $build_dir/repair_placed.odb
file delete $spef
