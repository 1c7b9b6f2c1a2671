source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
set final_dir $build_dir/final
file mkdir $final_dir

read_db $build_dir/routed.odb

# fill, in both Vt flavours so that every row's implant stays continuous
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final_dir/irc_top.odb
write_def $final_dir/irc_top.def
write_verilog $final_dir/irc_top.v
write_verilog -include_pwr_gnd $final_dir/irc_top_pg.v

# parasitics
define_corners ss
read_corner_libraries ss SS
read_parasitics_setup
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/irc_top.spef
