source [file join [file dirname [info script]] tile_setup.tcl]
set build_dir $::env(TILE_BUILD)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/abstract"}]

read_db $::env(TILE_ABSTRACT_SOURCE)
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/irc_tile.lef
