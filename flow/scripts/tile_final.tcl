source [file join [file dirname [info script]] tile_setup.tcl]
set build_dir $::env(TILE_BUILD)
set final_dir $build_dir/final
file mkdir $final_dir

read_db $build_dir/eco.odb

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final_dir/irc_tile.odb
write_def $final_dir/irc_tile.def
write_verilog $final_dir/irc_tile.v
write_verilog -include_pwr_gnd $final_dir/irc_tile_pg.v

# parasitics
define_corners ss
read_corner_libraries ss SS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/irc_tile.spef
