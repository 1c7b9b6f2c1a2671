source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
source [file join [file dirname [info script]] .. top settings_eco.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] hold_vt.tcl]

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/$::env(TOP_ECO_SOURCE).odb
set block [ord::get_db_block]
set_thread_count $route_threads

# parasitics of the routed wires, one set for both corners
set spef $build_dir/reports/eco_routed.spef
read_routed_parasitics $spef

# The SDC is read on these parasitics, since the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_checked constraints/irc_top.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/eco_setup_before.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $build_dir/reports/eco_hold_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/eco_electrical_before.txt

# masters before the repair, to list its swaps
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The global router follows every swap: without its incremental mode open
# the first Vt swap crashed in its dirty-net callback (signal 11), and with
# it the swapped cells' nets lost their wires (562 nets, run top_route_03).
# This session therefore only finds the swaps, and the next one applies
# them to the routed database by odb.
global_route -start_incremental

# The resizer leaves clock gates as they are. A gate that misses its
# gating check takes its LVT twin, whose enable setup at SS is about 20 ps
# shorter; the merge's output gate, enabled from llr_tready and clocked
# well ahead of the port registers, was the only setup miss at global
# route (run top_grt_07).
foreach cell [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_R"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ne "ENA"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack < $eco_setup_margin} {
            set master [string map {_75t_R _75t_L} [get_property $cell ref_name]]
            puts "clock gate [get_full_name $cell]: enable slack [format %.1f $slack] ps, now $master"
            replace_cell $cell [lindex [get_lib_cells $master] 0]
        }
    }
}

# Setup is repaired by Vt swaps alone, which keep every cell's footprint
# and pins, so that the routed wires stay as they are. Buffering is left to
# the repair stage, whose touched nets are routed again.
unset_dont_use [get_lib_cells $fast_vt_cells]
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -verbose
set_dont_use [get_lib_cells $fast_vt_cells]
report_fast_vt_share $block $fast_vt_cells
slow_hold_paths $eco_hold_target $eco_hold_setup_keep $eco_hold_rounds

set swaps [open $build_dir/reports/eco_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        error "the repair added $name, which the swap list cannot carry"
    }
    if {[dict get $masters $name] ne $master} {
        puts $swaps "$name $master"
    }
}
close $swaps

# timing after the swaps, on the same wires
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/eco_setup_after.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $build_dir/reports/eco_hold_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/eco_electrical_after.txt
file delete $spef
