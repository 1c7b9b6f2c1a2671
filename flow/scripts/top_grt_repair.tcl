source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] shift_timing.tcl]
source [file join [file dirname [info script]] hold_margin.tcl]

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/grt.odb
if {![grt::have_routes]} {
    error "grt.odb holds no global routes"
}
set ::clock_tree_built 1
read_sdc_checked constraints/irc_top.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
read_parasitics_setup
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# last repair round, routed incrementally
# Each full global route moved the clock's branches and long nets, and
# with them timing, by tens of ps: repaired to -14.6 ps on the second
# route, the top read -52.4 ps on the third (run top_grt_07). Here only the
# nets that repair touches are routed again, so the clock tree keeps its
# routes. The incremental mode stopped on this top once before (GRT-0229
# in setup repair, run top_route_01, when the clock nets still had their
# non-default rules); here it ran through (run top_grt_07). Every cell
# added in the mode is made by the resizer, since the router cannot follow
# cells made by odb.
global_route -start_incremental
unset_dont_use [get_lib_cells $fast_vt_cells]
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set_dont_use [get_lib_cells $fast_vt_cells]
report_worst_slack -min -digits 1
raise_tile_capture_hold_margin [ord::get_db_block] $tile_master $tile_capture_hold_uncertainty $tile_capture_depth
report_worst_slack -min -digits 1
# hold margin at the tiles' inputs
# Between the global route's estimate and the extracted wires, hold at FF
# on the dealer's RE data into tile 11 moved from +13.2 to -39.5 ps: the
# dealer's gated branch arrived 49 ps earlier, the tile's clock pin as
# estimated (run top_route_07). The margin is that of the registers fed by
# the tiles.
raise_tile_input_hold_margin $tile_master $tile_capture_hold_uncertainty
report_worst_slack -min -digits 1
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_iterations $hold_max_iterations -verbose
time_shift_mode
repair_timing -hold -hold_margin $hold_margin -max_iterations $hold_max_iterations -verbose
time_functional_mode
detailed_placement -max_displacement $max_displacement
global_connect
global_route -end_incremental -verbose \
    -congestion_report_file $build_dir/reports/grt_repair_congestion.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_fast_vt_share [ord::get_db_block] $fast_vt_cells

write_db $build_dir/grt_repaired.odb

# worst paths, for the run record
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/grt_repair_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $build_dir/reports/grt_repair_hold_paths.txt
