source [file join [file dirname [info script]] tile_setup.tcl]
set build_dir $::env(TILE_BUILD)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/abstract"}]
set corner $::env(VIEW_CORNER)
set clock_tree_built [expr {[info exists ::env(TILE_CLOCK_TREE_BUILT)] && $::env(TILE_CLOCK_TREE_BUILT)}]

# One corner a session: with several loaded, every model gets the slow
# corner's clock-to-output.
define_corners $corner
read_corner_libraries $corner [dict get {ss SS tt TT ff FF} $corner]
read_db $::env(TILE_ABSTRACT_SOURCE)
read_sdc constraints/irc_tile_views.sdc
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
if {[info exists ::env(TILE_ABSTRACT_SPEF)]} {
    read_spef $::env(TILE_ABSTRACT_SPEF)
} else {
    if {$clock_tree_built} {
        source [file join [file dirname [info script]] .. tile settings_cts.tcl]
        set_wire_rc -clock -layer $clock_wire_layer
    }
    estimate_parasitics -placement
}

file mkdir $view_dir
write_timing_model -library_name irc_tile_$corner -cell_name irc_tile $view_dir/irc_tile_$corner.lib
