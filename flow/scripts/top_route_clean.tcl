source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
source [file join [file dirname [info script]] router_reports.tcl]

set_thread_count $route_threads
read_db $build_dir/routed.odb
set block [ord::get_db_block]

# violations that the detailed route left
# In the crowded centre of the spine the router stopped with a short and a
# spacing violation that its last thirty passes had not moved (run
# top_route_06). The signal nets named in its report lose their wires and
# are routed again in a second detailed route over the kept wiring. Where
# violations remain, every signal net of the cells within 1 um, then 3 um,
# of them is routed again (3, 132 and 577 nets on the last report of run
# top_route_06); violations after the third round stop the stage.
set report $build_dir/reports/route_drc.rpt
lassign [router_report $block $report] violations nets
puts "router violations left: $violations, on [llength $nets] signal nets"
if {$violations > 0} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
    foreach {layer adjustment} $routing_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
# Each round's route starts with a pass over the whole top (about ten
# minutes) and stops after its tenth pass, so that a round that cannot
# remove its last violations hands them to the next, wider one.
set clean_end_iter 10
set round 0
foreach grow {0 1 3} {
    if {$violations == 0} {
        break
    }
    incr round
    if {$grow > 0} {
        set nets [nets_near $block [router_boxes $report] $grow]
    }
    if {[llength $nets] == 0} {
        error "$violations router violations name no signal net"
    }
    puts "round $round: [llength $nets] signal nets routed again"
    global_route -start_incremental
    foreach net $nets {
        puts "routed again: [$net getName]"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set report $build_dir/reports/route_clean_drc_$round.rpt
    detailed_route -output_drc $report -droute_end_iter $clean_end_iter -verbose 1
    lassign [router_report $block $report] violations nets
    puts "router violations after round $round: $violations"
}
if {$violations > 0} {
    error "$violations router violations remain after $round rounds"
}

write_db $build_dir/cleaned.odb
