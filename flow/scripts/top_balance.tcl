source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] clock_pins.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/cts.odb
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
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# clock tree on the route's parasitics
# The tree is balanced on estimated wires. Routed, its trunk, delay chains
# and leaf nets come out slower, and the registers of 62 of 143 gates
# arrived 22 to 144 ps after the ungated registers (run top_grt_06). The
# gates are balanced once more on a first global route. The edits are
# written to a database of their own: with them in the session that
# repairs, repair_design stops on EST-0104.
global_route -congestion_iterations 50
estimate_parasitics -global_routing
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
advance_late_gates $block core_clk $gate_late_threshold
remove_unloaded_clock_buffers $block
estimate_parasitics -global_routing
delay_early_macros $block $tile_master core_clk $gate_early_threshold $macro_delay_cell $macro_delay_stage route_macro_delay
set tile_insertion [view_insertion_delay $tile_views/${tile_master}_ss.lib]
delay_macros_to_registers $block $tile_master core_clk core_clk $tile_insertion $macro_align_threshold $macro_delay_cell $macro_delay_stage route_macro_align
delay_early_gates $block core_clk $gate_early_threshold $gate_delay_cell $gate_delay_stage route_gate_delay
move_port_registers_to_mean $block $port_skew_streams $port_skew_target $port_skew_reach
detailed_placement -max_displacement $max_displacement
global_connect
check_placement -verbose

write_db $build_dir/balanced.odb
