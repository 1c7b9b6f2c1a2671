source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
source [file join [file dirname [info script]] .. top settings_eco.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] setup_vt.tcl]

# Shift mode on the Vt-swapped database. The func-mode stage times one SDC
# and so leaves shift mode's setup as the repairs before the route left
# it: scan_en reaches the tiles through a string of repeaters along the
# spine, whose arrival on the extracted wires missed by 562.1 ps at SS
# (run top_signoff_08). The cells of the missing paths take their SLVT
# twins where their hold paths at FF keep eco_shift_hold_keep; scan_en is
# held at 0 in func mode, so its repeaters time nothing there.
define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/eco.odb
set block [ord::get_db_block]
set_thread_count $route_threads

set spef $build_dir/reports/eco_shift.spef
read_routed_parasitics $spef

set ::clock_tree_built 1
read_sdc_checked constraints/irc_top_shift.sdc
set_propagated_clock [all_clocks]
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

speed_setup_paths $eco_shift_setup_target $eco_shift_hold_keep $eco_shift_rounds
report_fast_vt_share $block $fast_vt_cells

set swaps [open $build_dir/reports/eco_shift_swaps.txt w]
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

report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/eco_shift_setup_after.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $build_dir/reports/eco_shift_hold_after.txt
file delete $spef
