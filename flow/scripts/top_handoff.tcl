source [file join [file dirname [info script]] top_setup.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set part $::env(HANDOFF_PART)
file mkdir $handoff_dir

if {$part eq "model"} {
    # One corner a session: with several loaded, every model gets the slow
    # corner's clock-to-output.
    set corner $::env(VIEW_CORNER)
    define_corners $corner
    read_corner_libraries $corner [dict get {ss SS tt TT ff FF} $corner]
    read_db $build_dir/final/irc_top.odb
    set ::clock_tree_built 1
    read_sdc constraints/irc_top_views.sdc
    set_propagated_clock [all_clocks]
    read_parasitics_setup
    read_spef $build_dir/final/irc_top.spef
    write_timing_model -library_name irc_top_$corner -cell_name irc_top $handoff_dir/irc_top_$corner.lib
    exit
}

define_corners ss
read_corner_libraries ss SS
read_db $build_dir/final/irc_top.odb
write_abstract_lef -bloat_occupied_layers $handoff_dir/irc_top.lef

# constraints with the port budgets resolved against the built tree
set ::clock_tree_built 1
read_sdc constraints/irc_top.sdc
set_propagated_clock [all_clocks]
write_sdc $handoff_dir/irc_top.sdc

# pin order: every pin with its edge, layer and centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                [$box yMin] <= [$die yMin] ? "south" : "north"}]
            lappend pins [list $edge [expr {$edge in {west east} ? $y : $x}] [$bterm getName] \
                [[$box getTechLayer] getName] $x $y]
        }
    }
}
set file [open $handoff_dir/irc_top_pins.txt w]
puts $file [format "%-6s %-24s %-6s %10s %10s" edge pin layer x_um y_um]
foreach pin [lsort -index 0 [lsort -real -index 1 $pins]] {
    lassign $pin edge position name layer x y
    puts $file [format "%-6s %-24s %-6s %10.3f %10.3f" $edge $name $layer $x $y]
}
close $file
