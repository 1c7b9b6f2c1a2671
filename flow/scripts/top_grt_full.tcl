source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] shift_timing.tcl]
source [file join [file dirname [info script]] clock_pins.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] gate_skew.tcl]

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/grt_repaired.odb
if {![grt::have_routes]} {
    error "grt_repaired.odb holds no global routes"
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
time_shift_mode
report_worst_slack -max -digits 1
time_functional_mode

# scan_en in shift mode
# The repair at placement buffers scan_en for slew alone, as a chain of
# about a hundred strong buffers along the spine, 6.2 ns at SS, which
# missed setup in shift mode by 633.6 ps at u_tile[11]/scan_en (run
# top_grt_10). In the incremental mode this repair stopped the global
# router (GRT-0229), so it runs on a full route, which follows.
time_shift_mode
repair_timing -setup -setup_margin $setup_margin -verbose
time_functional_mode

# slew, scan_en freed
# The hold cells of the last round left the SE pins behind them at 490 ps.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# clock gates whose enable misses setup
# Clone 4 of the merge's skid gate stands by the llr_tready pin, where its
# clock pin is reached 337 ps before the registers' mean, from which the
# port's budget counts, and it missed setup by 109.9 ps (run top_grt_10).
# The delay cells are made by odb, so they go in ahead of the full route.
# The later hold cells, legalization and extracted wires took 26 ps from
# the enable of u_merge/u_out_gate/u_icg, which the margin of 10 ps left at
# -11.7 ps (run top_signoff_06).
set gate_enable_margin 40
delay_gates_for_enable [ord::get_db_block] $gate_delay_cell $gate_delay_stage $gate_enable_margin enable_gate_delay
detailed_placement -max_displacement $max_displacement
global_connect
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/grt_full_congestion.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/grt_full.odb

