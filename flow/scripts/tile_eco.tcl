source [file join [file dirname [info script]] tile_setup.tcl]
source [file join [file dirname [info script]] .. tile settings_cts.tcl]
source [file join [file dirname [info script]] .. tile settings_route.tcl]
source [file join [file dirname [info script]] clock_pins.tcl]
set build_dir $::env(TILE_BUILD)

read_db $build_dir/routed.odb
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
global_route -start_incremental
set touched [join_open_clock_pins $block]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
if {[llength $touched] > 0} {
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
}

# fill, in both Vt flavours so that every row's implant stays continuous
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/eco.odb
