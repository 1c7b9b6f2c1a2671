source [file join [file dirname [info script]] buffer_chain.tcl]

# clock trunk
# The clock enters at the die's west edge, but its loads spread over the
# whole strip. A chain of strong buffers carries it along the spine's middle
# to a root at the die's centre, from which the tree builder balances the
# tiles' clock pins and the spine's registers. Without it the tree starts at
# the west pin and the far tiles' branches share almost none of their
# nanosecond of clock path, so the derates cost up to 100 ps between
# branches. The trunk's buffers are made by odb, since insert_buffer on a
# clock net crashes this OpenROAD, and are fixed in place.
proc build_clock_trunk {block clock_port master_name stages y_low y_high} {
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set y [expr {($y_low + $y_high) / 2}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set x_start [expr {[$core xMin] + 2 * $dbu}]
    set x_end [expr {([$die xMin] + [$die xMax]) / 2 - [$master getWidth] / 2}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    set port_net [[$block findBTerm $clock_port] getNet]
    set root_net [odb::dbNet_create $block "${clock_port}_root"]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    set previous $port_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set x [expr {$x_start + ($x_end - $x_start) * $stage / ($stages - 1)}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set buffer [odb::dbInst_create $block $master "${clock_port}_trunk_$stage"]
        if {$stage == $stages - 1} {
            set net $root_net
        } else {
            # a net of its own name: with the buffer's name, a reader of the
            # SPEF takes the net's nodes (NAME:N) for the buffer's pins
            # (STA-1652, run top_route_01)
            set net [odb::dbNet_create $block "${clock_port}_trunk_net_$stage"]
            $net setSigType CLOCK
        }
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        set previous $net
    }
    puts [format "%s trunk: %d %s from x %.1f to %.1f um at y %.1f um, root net %s" \
        $clock_port $stages $master_name [expr {double($x_start) / $dbu}] \
        [expr {double($x_end) / $dbu}] [expr {double($y) / $dbu}] [$root_net getName]]
    return $root_net
}

# the spine's band between the two rows of tiles, in database units
proc spine_band {block tile_master} {
    set south 0
    set north ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set south [expr {max($south, [$box yMax])}]
        } elseif {$north eq "" || [$box yMin] < $north} {
            set north [$box yMin]
        }
    }
    return [list $south $north]
}

# a chain of delay cells ahead of one clock pin, placed at the net's driver,
# so that the chain's last cell drives the wire that the driver drove, and
# left to the legalizer
proc delay_clock_pin {block clock_pin master stages prefix} {
    set previous [$clock_pin getNet]
    set driver ""
    foreach iterm [$previous getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "[$previous getName] has no driving cell"
    }
    buffer_chain $block $clock_pin $master $stages $prefix [$driver getLocation] CLOCK
}

# hardened blocks whose clock pins the tree reaches early
# The tree builder leaves the tiles' clock pins up to 65 ps apart at SS. Each
# pin more than the threshold ahead of the latest one gets a chain of strong
# buffers, so that all tiles' registers see the clock together. A weak
# delay cell there, legalized away from the pin, gave a 300 ps slew.
proc delay_early_macros {block master_name pin_name threshold stage_master stage_delay {prefix macro_delay}} {
    sta::worst_slack_cmd max
    set pins {}
    set latest ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set arrival [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]
        lappend pins [list $inst $arrival]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    if {$latest eq ""} {
        error "no instance of $master_name"
    }
    set master [[ord::get_db] findMaster $stage_master]
    set delayed 0
    foreach entry $pins {
        lassign $entry inst arrival
        set early [expr {$latest - $arrival}]
        if {$early <= $threshold} {
            continue
        }
        set stages [expr {max(1, int(round($early / $stage_delay)))}]
        delay_clock_pin $block [$inst findITerm $pin_name] $master $stages "${prefix}_$delayed"
        puts [format "%s/%s: %.1f ps ahead of the latest, %d delay stages" [$inst getName] $pin_name $early $stages]
        incr delayed
    }
    puts [format "early %s clock pins delayed: %d of %d, latest %.1f ps" $master_name $delayed [llength $pins] $latest]
}

# repeaters ahead of the tiles' clock pins
# The tree builder can leave a tile's clock pin on a long wire: three pins
# hung 117 to 175 um from their drivers, at slews up to 412 ps at SS (run
# top_grt_03, placement parasitics). A pin farther than the limit from its
# driver gets strong buffers along the way, no farther apart than the limit,
# the last one in the spine beside the pin.
proc buffer_macro_clock_pins {block master_name pin_name buffer_name limit halo} {
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {round($limit * $dbu)}]
    set gap [expr {round($halo * $dbu)}]
    set master [[ord::get_db] findMaster $buffer_name]
    set height [$master getHeight]
    set buffered 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set pin [$inst findITerm $pin_name]
        set net [$pin getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "[$net getName] has no driving cell"
        }
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
        if {[$inst getOrient] eq "MX"} {
            set pin_y [expr {[[$inst getBBox] yMax] + $gap}]
        } else {
            set pin_y [expr {[[$inst getBBox] yMin] - $gap - $height}]
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
        if {$distance <= $step} {
            continue
        }
        set stages [expr {int(ceil(double($distance) / $step))}]
        set previous $net
        $pin disconnect
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set name "macro_clock_repeater_${buffered}_$stage"
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block "${name}_net"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $output
            $buffer setLocation \
                [expr {$driver_x + ($pin_x - $driver_x) * $stage / $stages}] \
                [expr {$driver_y + ($pin_y - $driver_y) * $stage / $stages}]
            $buffer setPlacementStatus PLACED
            set previous $output
        }
        $pin connect $previous
        puts [format "%s/%s: %.1f um from its driver, %d repeaters" [$inst getName] $pin_name \
            [expr {double($distance) / $dbu}] $stages]
        incr buffered
    }
    puts "macro clock pins given repeaters: $buffered"
}

# a hardened block's insertion delay, ps: the mean of the rising
# min_clock_tree_path and max_clock_tree_path arcs of its clock pin in its
# timing view
proc view_insertion_delay {liberty_path} {
    set file [open $liberty_path]
    set text [read $file]
    close $file
    set delays {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
        if {![regexp $pattern $text -> delay]} {
            error "no $type arc in $liberty_path"
        }
        lappend delays $delay
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# hardened blocks clocked ahead of the spine's registers
# The builder delays the spine's register tree by the tiles' insertion
# delay, but in the trial of run top_cts_04 the spine's ungated registers
# arrived about 75 ps after the tiles' registers (flat, estimated wires),
# so that hold into the spine and setup into the tiles lost that much. When
# the registers' mean arrival lies more than the threshold after the
# blocks' clock pins plus their insertion delay, every block's clock pin
# gets the same chain of strong buffers.
proc delay_macros_to_registers {block master_name pin_name clock_port insertion threshold stage_master stage_delay {prefix macro_align}} {
    sta::worst_slack_cmd max
    set root [[$block findBTerm $clock_port] getNet]
    set registers [mean_register_arrival [clock_leaf_pins $root]]
    if {$registers eq ""} {
        error "no ungated register on $clock_port"
    }
    set sum 0.0
    set insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set sum [expr {$sum + [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]}]
            lappend insts $inst
        }
    }
    if {[llength $insts] == 0} {
        error "no instance of $master_name"
    }
    set macros [expr {$sum / [llength $insts] + $insertion}]
    set offset [expr {$registers - $macros}]
    puts [format "ungated registers at %.1f ps, %s registers at %.1f ps (pins plus %.1f ps)" \
        $registers $master_name $macros $insertion]
    if {$offset <= $threshold} {
        return
    }
    set stages [expr {max(1, int(round($offset / $stage_delay)))}]
    set master [[ord::get_db] findMaster $stage_master]
    set index 0
    foreach inst $insts {
        delay_clock_pin $block [$inst findITerm $pin_name] $master $stages "${prefix}_$index"
        incr index
    }
    puts [format "%s clock pins delayed by %d stages for %.1f ps" $master_name $stages $offset]
}
