source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
source [file join [file dirname [info script]] route_checks.tcl]

set_thread_count $route_threads
read_db $build_dir/grt_final.odb
if {![grt::have_routes]} {
    error "grt_final.odb holds no global routes"
}
check_single_pin_guides [ord::get_db_block]

# detailed route
# Run top_route_06 reached 2 violations in its 32nd pass and then spent more
# than two hours of further passes on them without removing them; the
# clean-up stage after this one reroutes the nets that the last report names,
# so the router stops after pass 33.
set route_end_iter 33
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 5 \
    -droute_end_iter $route_end_iter -verbose 1

write_db $build_dir/routed.odb
