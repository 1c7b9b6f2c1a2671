source [file join [file dirname [info script]] tile_setup.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] constants.tcl]
set build_dir $::env(TILE_BUILD)

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/floorplan.odb
read_sdc_checked constraints/irc_tile.sdc
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set block [ord::get_db_block]

# port buffers, synthesis buffers out
remove_buffers
buffer_ports

# timing-driven global placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# scan chains by location
# The flops are cut into one vertical slab per chain, and each slab into an
# even number of columns walked up and down, so every chain starts and ends
# near the south edge where its pins are. SDFH has only QN, so each chain
# inverts at every flop.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set slab [lrange $flops $first $last]
    set per_column [expr {int(ceil(double([llength $slab]) / $scan_columns_per_chain))}]
    set order {}
    for {set column 0} {$column < $scan_columns_per_chain} {incr column} {
        set members [lrange $slab [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        if {$column % 2 == 0} {
            set members [lsort -integer -increasing -index 1 $members]
        } else {
            set members [lsort -integer -decreasing -index 1 $members]
        }
        lappend order {*}[lmap entry $members { lindex $entry 2 }]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            $output connect $previous
        }
    }

    # scan_out is tied low in the RTL: move the port onto the chain's end
    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$constant getBTerms]] == 0 && [llength [$constant getITerms]] == 1} {
        set tie [[lindex [$constant getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $constant
    }
    puts "scan chain $chain: [llength $order] flops"
}

# port buffers on the chains' ends, so that no scan port reaches a flop
# unbuffered; each stands at the core's south edge above its pin
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set core_south [[$block getCoreArea] yMin]
foreach {direction ports} {input scan_in output scan_out} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set bterm [$block findBTerm "$ports\[$chain\]"]
        set outer [$bterm getNet]
        set inner [odb::dbNet_create $block "scan_${direction}_buffered_$chain"]
        set buffer [odb::dbInst_create $block $buffer_master "scan_${direction}_buffer_$chain"]
        if {$direction eq "input"} {
            foreach iterm [$outer getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
        } else {
            $bterm disconnect
            $bterm connect $inner
        }
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
        $buffer setLocation [[$bterm getBBox] xMin] $core_south
        $buffer setPlacementStatus PLACED
    }
}

# one tie cell for each constant pin, beside it, in place of the synthesis
# ties that drive hundreds of multiplier inputs
replace_constant_drivers $block {*}[lmap port $tie_ports { lindex [split $port /] 0 }]
foreach tie $tie_ports {
    repair_tie_fanout -separation $tie_separation $tie
}

# electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# supplies of the buffers added by repair
global_connect
check_placement -verbose
check_placed_design

write_db $build_dir/placed.odb
