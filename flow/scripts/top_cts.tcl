source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/placed.odb
read_sdc_checked constraints/irc_top.sdc
set_dont_use $dont_use
read_parasitics_setup
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# The platform estimates clock wires at 51 ohm/um. The spine's tree runs on
# M6 and M7, which are nearer 19.
set_wire_rc -clock -layer $clock_wire_layer

# clock trees
# The tiles' clock pins and the spine's registers are balanced together, with
# each tile counted at the insertion delay that its timing view gives.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $max_displacement

# port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc_checked constraints/irc_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup in functional mode, then hold with the scan enable free, so that the
# shift paths between flops get their hold buffers too
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $max_displacement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/cts.odb
