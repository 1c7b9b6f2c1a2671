source [file join [file dirname [info script]] tile_setup.tcl]
source [file join [file dirname [info script]] .. tile settings_cts.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] clock_pins.tcl]
set build_dir $::env(TILE_BUILD)

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/placed.odb
read_sdc_checked constraints/irc_tile.sdc
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# on M4 and M5, and M5 has about 19.
set_wire_rc -clock -layer $clock_wire_layer

# clock tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
join_open_clock_pins [ord::get_db_block]
set_propagated_clock [all_clocks]
detailed_placement

# The port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree gives that arrival.
set ::clock_tree_built 1
read_sdc_checked constraints/irc_tile.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

delay_early_gates [ord::get_db_block] core_clk $gate_early_threshold $gate_delay_cell $gate_delay_stage
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup, then hold with a margin for the flat timing across the hierarchy
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/cts.odb
