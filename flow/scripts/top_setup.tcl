source [file join [file dirname [info script]] .. top settings.tcl]
set_thread_count $threads
set build_dir $::env(TOP_BUILD)
set tile_views $::env(TOP_TILE_VIEWS)

# views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $tile_views/$tile_master.lef

proc read_corner_libraries {corner kit_corner} {
    global platform_dir vt_tags tile_views tile_master
    foreach tag $vt_tags {
        foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${tag}VT_${kit_corner}_nldm_${date}.lib*]
        }
    }
    read_liberty -corner $corner $tile_views/${tile_master}_$corner.lib
}

proc read_parasitics_setup {} {
    global platform_dir mesh_resistance
    source $platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the power grid
    # analysis. These are the extraction rules' values.
    foreach {layer resistance} $mesh_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

# parasitics of the routed wires, extracted once into the SPEF named and
# read for both corners; a session that routes must not extract before its
# route, since extraction drops the router's patches
proc read_routed_parasitics {spef} {
    global platform_dir
    read_parasitics_setup
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}
