source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] shift_timing.tcl]
source [file join [file dirname [info script]] hold_margin.tcl]

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/grt_full.odb
if {![grt::have_routes]} {
    error "grt_full.odb holds no global routes"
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

# setup and hold after the full route, routed incrementally
# Setup repair here removes no buffers. The incremental router joins the
# routes of the two nets that a removed buffer stood between and keeps the
# union, with repeated segments, without routing the net again, and the
# repeats count in the net's estimated wire and its slew.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_dont_use [get_lib_cells $fast_vt_cells]
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
set_dont_use [get_lib_cells $fast_vt_cells]
raise_tile_capture_hold_margin [ord::get_db_block] $tile_master $tile_capture_hold_uncertainty $tile_capture_depth
raise_tile_input_hold_margin $tile_master $tile_capture_hold_uncertainty
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_iterations $hold_max_iterations -verbose
time_shift_mode
repair_timing -hold -hold_margin $hold_margin -max_iterations $hold_max_iterations -verbose
time_functional_mode
set_dont_use [get_lib_cells $hold_cells]
detailed_placement -max_displacement $max_displacement

# slew once more
# Legalizing the hold cells in the inverter, where cells cover up to 90% of
# a 10 um window, moved a few cells by up to 50 um, and the wires so made
# gave slews up to 700 ps and setup -188.1 ps (run top_route_08). A second
# setup repair here stopped the router (GRT-0228, an edge usage of 65535),
# so only slew is repaired, whose few new cells move little.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement -max_displacement $max_displacement

# hold once more
# The moves and the slew repair took the RE ports' hold at FF from +10.0 to
# -41.1 ps (run top_route_08).
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_iterations $hold_max_iterations -verbose
time_shift_mode
repair_timing -hold -hold_margin $hold_margin -max_iterations $hold_max_iterations -verbose
time_functional_mode
detailed_placement -max_displacement $max_displacement
global_connect
global_route -end_incremental -verbose \
    -congestion_report_file $build_dir/reports/grt_final_congestion.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_fast_vt_share [ord::get_db_block] $fast_vt_cells
report_check_types -max_slew -max_capacitance -violators -digits 1
time_shift_mode
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
time_functional_mode

write_db $build_dir/grt_final.odb

# worst paths, for the run record
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/grt_final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $build_dir/reports/grt_final_hold_paths.txt
time_shift_mode
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $build_dir/reports/grt_final_shift_setup_paths.txt
