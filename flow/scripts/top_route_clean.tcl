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
# minutes) and stops after its tenth pass.
lassign [clean_rounds $block $report $violations $nets $build_dir/reports/route_clean_drc 10] violations round
if {$violations > 0} {
    error "$violations router violations remain after $round rounds"
}

write_db $build_dir/cleaned.odb
