source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]

set_thread_count $route_threads
read_db $build_dir/routed.odb
set block [ord::get_db_block]

# violations and signal nets in a report of the router
proc router_report {block report} {
    set file [open $report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type:} $text]
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "the router's report names net $name, which the database does not hold"
        }
        if {[$net getSigType] ni {POWER GROUND} && $net ni $nets} {
            lappend nets $net
        }
    }
    return [list $violations $nets]
}

# violations that the detailed route left
# In the crowded centre of the spine the router stopped with a short and a
# spacing violation that its last thirty passes had not moved (run
# top_route_06). Each signal net named in its report loses its wires and is
# routed again in a second detailed route over the kept wiring.
lassign [router_report $block $build_dir/reports/route_drc.rpt] violations nets
puts "router violations left: $violations, on [llength $nets] signal nets"
if {$violations > 0} {
    if {[llength $nets] == 0} {
        error "$violations router violations name no signal net"
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
    foreach {layer adjustment} $routing_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    foreach net $nets {
        puts "routed again: [$net getName]"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/route_clean_drc.rpt -verbose 1
    lassign [router_report $block $build_dir/reports/route_clean_drc.rpt] violations nets
    puts "router violations after the second route: $violations"
    if {$violations > 0} {
        error "$violations router violations remain"
    }
}

write_db $build_dir/cleaned.odb
