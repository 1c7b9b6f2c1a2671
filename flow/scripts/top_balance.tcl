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

# tiles aligned with the spine's registers
# Aligned with the latest tile, as at the clock tree, every tile followed
# u_tile[1], whose pin came out 114 to 159 ps after the others on this
# route, and the tiles' registers arrived 127 ps after the spine's ungated
# registers (run top_route_09). Each tile's pin is aligned with their mean
# less the tile's insertion delay: an early pin gets delay stages, and a
# late one loses the delay stages that the clock-tree stage put ahead of it.
set tile_insertion [view_insertion_delay $tile_views/${tile_master}_ss.lib]
sta::worst_slack_cmd max
set registers [mean_register_arrival [clock_leaf_pins [[$block findBTerm core_clk] getNet]]]
set tile_target [expr {$registers - $tile_insertion}]
set macro_master [[ord::get_db] findMaster $macro_delay_cell]
set aligned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    set clock_pin [$inst findITerm core_clk]
    set arrival [get_property [get_pins "[$inst getName]/core_clk"] arrival_max_rise]
    set early [expr {$tile_target - $arrival}]
    set stages [expr {int(round(abs($early) / $macro_delay_stage))}]
    set changed 0
    if {$early > $macro_align_threshold} {
        delay_clock_pin $block $clock_pin $macro_master [expr {max(1, $stages)}] "route_macro_align_$aligned"
        set changed [expr {max(1, $stages)}]
    } elseif {$early < -$macro_align_threshold} {
        while {$changed > -$stages} {
            set net [$clock_pin getNet]
            set driver [[$net getFirstOutput] getInst]
            if {![regexp {^macro_(delay|align)_} [$driver getName]] || [llength [$net getITerms]] != 2} {
                break
            }
            set upstream [[$driver findITerm A] getNet]
            $clock_pin disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            $clock_pin connect $upstream
            incr changed -1
        }
    }
    puts [format "%s/core_clk at %.1f ps, target %.1f ps, %+d delay stages" [$inst getName] $arrival $tile_target $changed]
    incr aligned
}
estimate_parasitics -global_routing
set tile_sum 0.0
set tile_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        set tile_sum [expr {$tile_sum + [get_property [get_pins "[$inst getName]/core_clk"] arrival_max_rise]}]
        incr tile_count
    }
}
puts [format "ungated registers at %.1f ps, tiles' registers at %.1f ps (mean pin plus %.1f ps)" \
    $registers [expr {$tile_sum / $tile_count + $tile_insertion}] $tile_insertion]
delay_early_gates $block core_clk $gate_early_threshold $gate_delay_cell $gate_delay_stage route_gate_delay
move_port_registers_to_mean $block $port_skew_streams $port_skew_target $port_skew_reach
# A port register that was the only load of its clock leaf leaves the
# leaf's buffers driving nothing. Their output nets would keep this stage's
# guides, which no later global route replaces, since the router skips a
# net of one pin, and the detailed router stops on such a net (DRT-0222).
remove_unloaded_clock_buffers $block
detailed_placement -max_displacement $max_displacement
global_connect
check_placement -verbose

write_db $build_dir/balanced.odb
