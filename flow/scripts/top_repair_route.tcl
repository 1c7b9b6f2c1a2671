source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
source [file join [file dirname [info script]] .. top settings_repair.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/repair_placed.odb
set block [ord::get_db_block]
set_thread_count $repair_route_threads

set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided
    }
}
puts "nets to route: $guided"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $build_dir/reports/repair_drc.rpt -droute_end_iter $repair_route_iterations -verbose 1

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        puts "net [$net getName] has no wires"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "$unrouted nets have no wires after the repair's route"
}
report_fast_vt_share $block $fast_vt_cells
write_db $build_dir/repaired.odb

# timing on the new wires
set spef $build_dir/reports/repair_routed.spef
read_routed_parasitics $spef
set ::clock_tree_built 1
read_sdc_checked constraints/irc_top.sdc
set_propagated_clock [all_clocks]
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/repair_setup_after.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $build_dir/reports/repair_hold_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/repair_electrical_after.txt
file delete $spef
