source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] constants.tcl]

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/floorplan.odb
read_sdc_checked constraints/irc_top.sdc
set_dont_use $dont_use
read_parasitics_setup
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# port buffers, synthesis buffers out
remove_buffers
buffer_ports

# buffer_ports leaves scan_en, which the functional SDC holds constant,
# and the repair below then drove six SE pins from the port's own net (run
# top_signoff_06). Every input without its buffer gets one here, and each
# input's net is fixed once its buffer is in.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {core_clk fabric_clk}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set name [$bterm getName]
        set inner [odb::dbNet_create $block "${name}_buffered"]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inner
        }
        set buffer [odb::dbInst_create $block $port_buffer_master "${name}_port_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        set box [$bterm getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "port buffer added: $name, [llength $loads] loads"
    }
    $net setDoNotTouch 1
}

# timing-driven global placement
# Routability mode inflated the cells until some sat deep over the tiles, and
# congestion is judged from the global route in the reports instead.
global_placement -timing_driven -density $place_density

# scan chains
# Chains 0 to 23 each pass through two chains of one tile, numbered in column
# order. The spine's compute-clock flops make the next chains and the
# fabric-clock flops the last one, so that no chain mixes clock domains.
# Every link is timed at the functional clock too, because the tile's timing
# view has no scan enable, so every tile's chain runs from its west pins along
# the spine and back through flops that lie at most a bin apart.
set block [ord::get_db_block]

proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc connect_port {block port net} {
    set bterm [$block findBTerm $port]
    set constant [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    remove_dangling_tie $constant
}

proc connect_pin {iterm net} {
    set constant [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    remove_dangling_tie $constant
}

# a constant left without loads goes, with the buffers and ties that drove it
proc remove_dangling_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        odb::dbNet_destroy $net
        return
    }
    if {[llength $iterms] > 1} {
        return
    }
    set driver [[lindex $iterms 0] getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dangling_tie $input
    }
}

proc input_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set dbu [$block getDbUnitsPerMicron]

# tiles by index, and spine flops by clock domain
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set tiles $index $inst
    }
}
set tile_count [dict size $tiles]

set domains {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set source [clock_source [$inst findITerm CLK]]
        if {![dict exists $domains $source]} {
            error "scan flop [$inst getName] is clocked from '$source'"
        }
        lassign [$inst getLocation] x y
        dict lappend domains $source [list $x $y $inst]
    }
}

# clock gate of each compute-clock flop
# A link between flops behind different gates sees the skew between two
# branches of the tree, and nearly every hold buffer of a trial went on such
# links (7,377 of 10,655 links in run top_grt_02). So the chains run through
# the flops of one gate at a time, and through the ungated flops between.
proc clock_gate_of {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

set ungated {}
set gated {}
foreach entry [dict get $domains core_clk] {
    set gate [clock_gate_of [lindex $entry 2]]
    if {$gate eq ""} {
        lappend ungated $entry
    } else {
        dict lappend gated $gate $entry
    }
}

# ungated spine flops in bins along the strip
set bin_width [expr {round($scan_bin_width * $dbu)}]
set bins {}
foreach entry [lsort -integer -index 0 $ungated] {
    dict lappend bins [expr {[lindex $entry 0] / $bin_width}] $entry
}
set bin_count [expr {[tcl::mathfunc::max {*}[dict keys $bins]] + 1}]

# chains through the tiles
# Each takes two ungated flops of every bin west of its tile, one on the way
# out and one on the way back.
set chains {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
    set inst [dict get $tiles $tile]
    set box [$inst getBBox]
    set turn [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set half 0} {$half < $tile_chains / $tile_chains_per_chain} {incr half} {
        set chain [expr {$tile * $tile_chains / $tile_chains_per_chain + $half}]
        set out {}
        set back {}
        for {set bin 0} {$bin < $bin_count && ($bin + 1) * $bin_width <= $turn} {incr bin} {
            if {![dict exists $bins $bin] || [llength [dict get $bins $bin]] < 2} {
                continue
            }
            set members [dict get $bins $bin]
            lappend out [list flop [lindex $members 0 2]]
            lappend back [list flop [lindex $members 1 2]]
            dict set bins $bin [lrange $members 2 end]
        }
        set parts {}
        for {set part 0} {$part < $tile_chains_per_chain} {incr part} {
            lappend parts [list tile $inst [expr {$half * $tile_chains_per_chain + $part}]]
        }
        dict set chains $chain [concat $out $parts [lreverse $back]]
    }
}
set first_spine_chain [expr {$tile_count * $tile_chains / $tile_chains_per_chain}]

# chains through the spine
# Whole gate groups go to the spine chains, largest first, each to the chain
# that holds the fewest flops. The ungated flops left then even the chains
# up, each to the shortest chain in order along the strip. A chain runs east
# through every other of its ungated flops and back west through the rest,
# and on the way back takes each of its gate groups, east to west, where the
# walk reaches the group's east end.
set spine_chains [expr {$scan_chains - 1 - $first_spine_chain}]
set load {}
set chain_groups {}
set chain_ungated {}
for {set index 0} {$index < $spine_chains} {incr index} {
    dict set load $index 0
    dict set chain_groups $index {}
    dict set chain_ungated $index {}
}
proc shortest_chain {load} {
    set best 0
    dict for {index count} $load {
        if {$count < [dict get $load $best]} {
            set best $index
        }
    }
    return $best
}
set sizes {}
dict for {gate members} $gated {
    lappend sizes [list [llength $members] $gate]
}
foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $sizes]] {
    lassign $entry count gate
    set index [shortest_chain $load]
    dict lappend chain_groups $index [lsort -integer -decreasing -index 0 [dict get $gated $gate]]
    dict incr load $index $count
}
set remaining {}
dict for {bin members} $bins {
    lappend remaining {*}$members
}
foreach entry [lsort -integer -index 0 $remaining] {
    set index [shortest_chain $load]
    dict lappend chain_ungated $index $entry
    dict incr load $index
}
for {set index 0} {$index < $spine_chains} {incr index} {
    set out {}
    set back {}
    set position 0
    foreach entry [dict get $chain_ungated $index] {
        if {$position % 2 == 0} {
            lappend out $entry
        } else {
            lappend back $entry
        }
        incr position
    }
    set groups [lsort -integer -decreasing -index {0 0} [dict get $chain_groups $index]]
    set walk {}
    foreach entry [lreverse $back] {
        while {[llength $groups] > 0 && [lindex $groups 0 0 0] >= [lindex $entry 0]} {
            lappend walk {*}[lindex $groups 0]
            set groups [lrange $groups 1 end]
        }
        lappend walk $entry
    }
    foreach group $groups {
        lappend walk {*}$group
    }
    dict set chains [expr {$first_spine_chain + $index}] \
        [lmap entry [concat $out $walk] { list flop [lindex $entry 2] }]
}
dict set chains [expr {$scan_chains - 1}] \
    [lmap entry [lsort -integer -index 0 [dict get $domains fabric_clk]] { list flop [lindex $entry 2] }]

# synchronizers
# A chain that leaves a synchronizer's first stage for anything but its
# second stage fails the crossing check (run top_signoff_02), so each
# second stage is taken out of its place and follows its first stage.
set second_stages {}
dict for {chain elements} $chains {
    foreach element $elements {
        lassign $element kind inst
        set name [expr {$kind eq "flop" ? [$inst getName] : ""}]
        if {[string match *_sync/stage1\$* $name]} {
            set second [$block findInst [string map {/stage1$ /q$} $name]]
            if {$second eq "NULL"} {
                error "$name has no second stage"
            }
            dict set second_stages $name $second
        }
    }
}
set moved [lmap second [dict values $second_stages] { $second getName }]
dict for {chain elements} $chains {
    set reordered {}
    foreach element $elements {
        lassign $element kind inst
        if {$kind eq "flop" && [$inst getName] in $moved} {
            continue
        }
        lappend reordered $element
        if {$kind eq "flop" && [dict exists $second_stages [$inst getName]]} {
            lappend reordered [list flop [dict get $second_stages [$inst getName]]]
        }
    }
    dict set chains $chain $reordered
}
puts "synchronizer second stages moved behind their first: [llength $moved]"

# stitching
set chain_report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements [dict get $chains $chain]

    # a synchronizer's first stage never ends a chain
    set last [lindex $elements end]
    if {[lindex $last 0] eq "flop" && [string match *stage1* [[lindex $last 1] getName]]} {
        set elements [linsert [lrange $elements 0 end-2] end $last [lindex $elements end-1]]
    }

    set previous [input_net $block "scan_in\[$chain\]"]
    set flops 0
    set tile_names {}
    set longest 0
    set previous_point [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set previous_point [list [$previous_point xMin] [$previous_point yMin]]
    foreach element $elements {
        lassign $element kind inst index
        if {$kind eq "flop"} {
            connect_pin [$inst findITerm SI] $previous
            set previous [output_net $block [$inst findITerm QN] "scan_chain${chain}_[$inst getName]"]
            set point [$inst getLocation]
            incr flops
        } else {
            connect_pin [$inst findITerm "scan_in\[$index\]"] $previous
            set previous [output_net $block [$inst findITerm "scan_out\[$index\]"] "scan_chain${chain}_[$inst getName]_$index"]
            set box [[$inst findITerm "scan_in\[$index\]"] getBBox]
            set point [list [$box xMin] [$box yMin]]
            lappend tile_names "[$inst getName]/$index"
        }
        set length [expr {abs([lindex $point 0] - [lindex $previous_point 0]) + abs([lindex $point 1] - [lindex $previous_point 1])}]
        set longest [expr {max($longest, $length)}]
        set previous_point $point
    }
    connect_port $block "scan_out\[$chain\]" $previous
    puts $chain_report [format "chain %d: %d spine flops, tile chains {%s}, longest link %.1f um" \
        $chain $flops [join $tile_names " "] [expr {double($longest) / $dbu}]]
}
close $chain_report

# port buffers, so that repair can drive the chains' long links
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set core_west [[$block getCoreArea] xMin]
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
            [$buffer findITerm A] connect $outer
            [$buffer findITerm Y] connect $inner
        } else {
            $bterm disconnect
            $bterm connect $inner
            [$buffer findITerm A] connect $outer
            [$buffer findITerm Y] connect $inner
        }
        $buffer setLocation $core_west [[$bterm getBBox] yMin]
        $buffer setPlacementStatus PLACED
    }
}
puts "scan chains: $scan_chains, spine flops core [llength [dict get $domains core_clk]], fabric [llength [dict get $domains fabric_clk]]"

# LLR port drivers
# The LLR pins lie on the south edge, beyond the south row of tiles, where no
# buffer can stand. Each port's buffer is made strong and moved to the
# spine's south edge above its pin, so that it alone drives the wire over the
# tile. The output register and its inverter move with it, since the
# inverter is too weak for the wire from the merge. This comes ahead of
# electrical repair, which then sizes that driver for its new wire.
set spine_south 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [$inst getOrient] eq "MX"} {
        set spine_south [expr {max($spine_south, [[$inst getBBox] yMax])}]
    }
}
set spine_south [expr {$spine_south + round($tile_halo * $dbu)}]
set llr_buffer_master [[ord::get_db] findMaster $llr_port_buffer]
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match llr_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "[$bterm getName] has no port buffer"
    }
    $driver swapMaster $llr_buffer_master
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    $driver setLocation $x $spine_south

    # the register and its output inverter follow the buffer
    # The repair inside timing-driven placement leaves buffers between the
    # register and the inverter, behind which 85 of the 146 registers stayed
    # where the placer put them, some in the channels at the die's south edge
    # (run top_route_09). Those buffers go.
    set stage $driver
    for {set depth 0} {$depth < 16} {incr depth} {
        set input [[$stage findITerm A] getNet]
        set output [$input getFirstOutput]
        if {$output eq "NULL"} {
            break
        }
        set source [$output getInst]
        set master [[$source getMaster] getName]
        if {$stage ne $driver && [string match BUF* $master] && [llength [$input getITerms]] == 2} {
            set upstream [[$source findITerm A] getNet]
            [$stage findITerm A] disconnect
            odb::dbInst_destroy $source
            odb::dbNet_destroy $input
            [$stage findITerm A] connect $upstream
            continue
        }
        if {![regexp {^(INV|BUF|SDFH)} $master]} {
            break
        }
        $source setLocation $x $spine_south
        if {[string match SDFH* $master]} {
            break
        }
        set stage $source
    }
    incr moved
}
puts "LLR port buffers moved to the spine's south edge: $moved"

# one tie cell for each constant pin, beside it, in place of the synthesis
# ties that drive hundreds of inputs in the inverter
replace_constant_drivers $block {*}[lmap port $tie_ports { lindex [split $port /] 0 }]
foreach tie $tie_ports {
    repair_tie_fanout -separation $tie_separation $tie
}

# electrical repair and legalization
# The functional SDC holds scan_en and test_mode by case analysis, and repair
# leaves a constant net alone. They are freed here, so that scan_en gets its
# buffer tree. Sign-off sets them in every mode.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# setup repair of the port and select paths that placement leaves long, with
# the test ports held again as in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
# A few cells are left over the tiles, farther from a row than the default
# reach of the legalizer, so it may search the height of a tile.
detailed_placement -max_displacement $max_displacement
optimize_mirroring

# supplies of the buffers added by repair
global_connect
check_placement -verbose
check_placed_design $async_reset_ports

write_db $build_dir/placed.odb
