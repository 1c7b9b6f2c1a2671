source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]

set_thread_count $route_threads
read_db $build_dir/grt_repaired.odb
if {![grt::have_routes]} {
    error "grt_repaired.odb holds no global routes"
}

# detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

write_db $build_dir/routed.odb
