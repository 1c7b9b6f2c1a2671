source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] shift_timing.tcl]
source [file join [file dirname [info script]] hold_margin.tcl]
source [file join [file dirname [info script]] scan_hold.tcl]

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/balanced.odb
set ::clock_tree_built 1
read_sdc_checked constraints/irc_top.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
read_parasitics_setup
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Low layers are derated most, because the cells' pins and the M1 and M2
# rails crowd them. M6 and M7 carry the buses over the tiles.
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The tree builder gives the clock nets a rule of double spacing. Around the
# inverter's clock gates that overflowed, and the router then dropped the
# rule one net at a time, rerouting the whole top for each (over an hour).
# The clock nets are routed at the default spacing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "non-default rules taken off: $ndr_nets nets"

# global route
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# port budgets from the registers' mean arrival on the route's parasitics
# Read on the estimated wires, they left the RE port registers 26 ps short
# of hold at the route (run top_grt_05).
read_sdc_checked constraints/irc_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global-route parasitics
# The scan links' delay cells are made by odb, and with them the router's
# incremental mode crashed in the legalization that followed (signal 11 in
# addDirtyNet, run top_route_01). This round runs on the first route's
# parasitics and the whole top is routed again after it; the last round,
# in a stage of its own, is routed incrementally.
# Slew on the extracted wires read up to 470 ps on pins that this repair
# had passed under 320 (run top_route_03), so it works to a margin.
# scan_en is freed for the repair, as at placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells $fast_vt_cells]
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set_dont_use [get_lib_cells $fast_vt_cells]
report_fast_vt_share [ord::get_db_block] $fast_vt_cells
# scan links, then hold in functional mode and in shift mode, as in the
# clock-tree stage. The scan links go first, in functional mode, where SI's
# hold check is timed too.
report_worst_slack -min -digits 1
raise_tile_capture_hold_margin [ord::get_db_block] $tile_master $tile_capture_hold_uncertainty $tile_capture_depth
report_worst_slack -min -digits 1
fix_scan_hold [ord::get_db_block] $hold_margin $scan_hold_cell $scan_hold_stage $scan_hold_stages
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_iterations $hold_max_iterations -verbose
time_shift_mode
repair_timing -hold -hold_margin $hold_margin -max_iterations $hold_max_iterations -verbose
time_functional_mode
detailed_placement -max_displacement $max_displacement
global_connect
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/grt_congestion_repair.rpt

global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_fast_vt_share [ord::get_db_block] $fast_vt_cells

write_db $build_dir/grt.odb

# worst paths, for the run record
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $build_dir/reports/grt_hold_paths.txt
