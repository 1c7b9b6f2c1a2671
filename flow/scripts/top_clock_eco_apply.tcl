source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
source [file join [file dirname [info script]] .. top settings_eco.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] clock_pins.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] router_reports.tcl]

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/cleaned.odb
set block [ord::get_db_block]
set_thread_count $route_threads
source $build_dir/clock_eco_plan.tcl
set tree_nets [clock_tree_nets $block core_clk]
set stage_master [[ord::get_db] findMaster $clock_eco_stage_cell]
set plan {}
foreach move $clock_moves {
    lassign $move node_name pin kind target_name
    set node [$block findInst $node_name]
    if {$node eq "NULL"} {
        error "clock move names $node_name, which the database does not hold"
    }
    if {$kind eq "net"} {
        set target [$block findNet $target_name]
        if {$target eq "NULL"} {
            error "clock move names net $target_name, which the database does not hold"
        }
    } else {
        set target $target_name
    }
    lappend plan [list $node $pin $kind $target]
}
puts "clock moves: [llength $plan]"

# the edits, inside the global router's incremental mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# nets by name, since removing unloaded buffers destroys nets
set touched [dict create]
set new_cells {}
set index 0
foreach entry $plan {
    lassign $entry node pin kind target
    set clock_pin [$node findITerm $pin]
    dict set touched [[$clock_pin getNet] getName] 1
    if {$kind eq "net"} {
        $clock_pin disconnect
        $clock_pin connect $target
        dict set touched [$target getName] 1
    } else {
        foreach cell [delay_node $block $node $pin $stage_master $target "clock_eco_delay_$index"] {
            lappend new_cells $cell
            dict set touched [[[$cell findITerm Y] getNet] getName] 1
        }
    }
    incr index
}
# delay cells at the SI of the scan links that the moves would take under
# the hold margin
set scan_master [[ord::get_db] findMaster $scan_hold_cell]
set link_index 0
foreach link $scan_link_delays {
    lassign $link inst_name stages
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
        error "scan link into $inst_name/SI: the database holds no such pin"
    }
    set iterm [$inst findITerm SI]
    dict set touched [[$iterm getNet] getName] 1
    foreach cell [buffer_chain $block $iterm $scan_master $stages "clock_eco_scan_hold_$link_index" [$inst getLocation]] {
        lappend new_cells $cell
        dict set touched [[[$cell findITerm Y] getNet] getName] 1
    }
    incr link_index
}
puts "scan links given delay cells: $link_index"

# Buffers that a move left without a load go; the nets that lose a pin
# with them are routed again.
set pin_counts [dict create]
foreach net $tree_nets {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
}
remove_unloaded_clock_buffers $block
dict for {name count} $pin_counts {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] != $count} {
        dict set touched $name 1
    }
}
# The router can stop with DRT-1231 on a pin of an untouched net that has
# lost its access point among the kept wires (seen on a scan flop's SE pin
# in the inverter). The make rule then adds the pin that the log names to
# this list and runs the session again, and the pin's net loses its wires
# too.
set access_file $build_dir/reports/clock_eco_access_pins.txt
if {[file exists $access_file]} {
    set file [open $access_file]
    foreach pin [split [string trim [read $file]] "\n"] {
        if {$pin eq ""} {
            continue
        }
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "pin without access $pin: the database holds no such cell"
        }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "pin without access $pin: no such pin or no net on it"
        }
        puts "pin without access: $pin, net [[$iterm getNet] getName] routed again"
        dict set touched [[$iterm getNet] getName] 1
    }
    close $file
}
set touched_nets {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend touched_nets $net
    }
}

# new cells are legalized with every other cell locked
set held {}
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "routed again: [$net getName]"
}
global_route -end_incremental
puts "nets routed again: [llength $touched_nets]"
foreach net $touched_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        error "net [$net getName] has no global route"
    }
}

# detailed route over the kept wiring, then the clean-up's rounds on what
# it leaves
set report $build_dir/reports/clock_eco_drc.rpt
detailed_route -output_drc $report -droute_end_iter $clock_eco_route_iterations -verbose 1
lassign [router_report $block $report] violations nets
puts "router violations after the clock moves: $violations"
lassign [clean_rounds $block $report $violations $nets $build_dir/reports/clock_eco_drc $clock_eco_route_iterations] violations round
if {$violations > 0} {
    error "$violations router violations remain after the clock moves"
}
foreach net $touched_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "net [$net getName] has no wires after the route"
    }
}
write_db $build_dir/clocked.odb

# the spread on the new wires, after the database is written, since
# extraction drops the router's patches
set spef $build_dir/reports/clock_eco_routed.spef
read_routed_parasitics $spef
set ::clock_tree_built 1
read_sdc_checked constraints/irc_top.sdc
set_propagated_clock [all_clocks]
set registers [port_registers core_clk]
lassign [port_skew_figures core_clk $registers $clock_eco_window] mean worst worst_name over
puts [format "after the moves: mean clock arrival %.1f ps at SS, worst %+.1f ps at %s, %d over %.0f ps" \
    $mean $worst $worst_name $over $clock_eco_window]
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
file delete $spef
