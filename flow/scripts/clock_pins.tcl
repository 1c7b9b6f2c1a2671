# clock pins left open by the tree builder
# The tree builder can drop a clock gate's CLK pin from its net (seen on one
# of the tile's 77 gates). Each open clock pin is joined to the net of the
# nearest connected clock pin of the same kind. The nets that gained a pin
# are returned, so that a routed database can route them again.
proc join_open_clock_pins {block} {
    set connected {}
    set open {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(ICG|SDFH|DFF)} $master -> kind]} {
            continue
        }
        set pin [$inst findITerm CLK]
        lassign [$inst getLocation] x y
        if {[$pin getNet] eq "NULL"} {
            lappend open [list $kind $x $y $pin]
        } else {
            dict lappend connected $kind [list $x $y [$pin getNet]]
        }
    }

    set touched {}
    foreach entry $open {
        lassign $entry kind x y pin
        set best ""
        set best_distance 0
        foreach candidate [dict get $connected $kind] {
            lassign $candidate other_x other_y net
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $pin connect $best
        lappend touched $best
        puts "clock pin [[$pin getInst] getName]/CLK joined to [$best getName]"
    }
    puts "open clock pins joined: [llength $open]"
    return [lsort -unique $touched]
}

# gated branches that arrive early
# The tree builder balances the clock gates' branches against the ungated
# registers only coarsely: in the tile one gate's registers arrived 30 ps
# ahead of the ungated mean, and a 20-level path from an ungated register
# into them missed setup by that much. After the tree, each gate whose
# registers' mean arrival (setup, slow corner, placement parasitics) lies
# more than the threshold ahead of the ungated registers' mean gets a chain
# of buffers ahead of its CLK pin, made by odb and placed at the gate.
proc clock_leaf_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set output ""
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal]} {
                    set output [$other getNet]
                }
            }
            if {$output ne "" && $output ne "NULL"} {
                lappend pins {*}[clock_leaf_pins $output]
            }
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc mean_register_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        if {![string match SDFH* [[[$iterm getInst] getMaster] getName]] &&
            ![string match DFF* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/CLK"]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$sum / $count}]
}

proc delay_early_gates {block clock_port threshold stage_master stage_delay {prefix gate_delay}} {
    sta::worst_slack_cmd max
    set root [[$block findBTerm $clock_port] getNet]
    set ungated {}
    set gates {}
    foreach pin [clock_leaf_pins $root] {
        if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
            lappend gates [$pin getInst]
        } else {
            lappend ungated $pin
        }
    }
    set reference [mean_register_arrival $ungated]
    if {$reference eq ""} {
        error "no ungated register found under $clock_port"
    }
    puts [format "ungated registers under %s: %d, mean arrival %.1f ps" $clock_port [llength $ungated] $reference]
    set master [[ord::get_db] findMaster $stage_master]
    set delayed 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set mean [mean_register_arrival [clock_leaf_pins $output]]
        if {$mean eq ""} {
            continue
        }
        set early [expr {$reference - $mean}]
        if {$early <= $threshold} {
            continue
        }
        set stages [expr {max(1, int(round($early / $stage_delay)))}]
        set clock_pin [$gate findITerm CLK]
        set previous [$clock_pin getNet]
        $clock_pin disconnect
        lassign [$gate getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name "${prefix}_${delayed}_$stage"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set previous $net
        }
        $clock_pin connect $previous
        puts [format "clock gate %s: registers %.1f ps early, %d delay stages" [$gate getName] $early $stages]
        incr delayed
    }
    puts "early clock gates delayed: $delayed of [llength $gates]"
}

# clock gates of the given master
# The RTL instantiates the smallest gate. Each drives a gated tree whose root
# buffer and wire it must charge; at the top's global route an ICGx1 gave a
# slew of 284 ps and 140 ps of delay there (run top_route_01). Gates are
# swapped for the given master, which has the same pins, before the tree is
# built; the caller legalizes afterwards.
proc size_clock_gates {block master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "size_clock_gates: no master $master_name"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name] && $name ne $master_name} {
            if {![$inst swapMaster $master]} {
                error "size_clock_gates: [$inst getName] not swapped to $master_name"
            }
            incr swapped
        }
    }
    puts "clock gates swapped to $master_name: $swapped"
    return $swapped
}

# clock gates cloned by location
# The spine's gated registers spread up to 280 um from their gate (the
# dealer's stages, the ingress buffers, the merge's columns), and the tree
# builder balances gated branches against the rest only coarsely: at the
# top's global route registers of one dealer stage were clocked 200 ps after
# those of the next (run top_route_01). Each gate whose registers span more
# than max_span (um) in x or y is cloned, its registers split by halving the
# longer side at the median until each group fits, and each clone placed at
# its group's centre; the clones share the gate's clock and enable nets, and
# a tie cell at an input is copied beside each clone. The caller legalizes.
proc split_sinks_by_span {sinks max_span min_group} {
    set xs [lmap s $sinks { lindex $s 1 }]
    set ys [lmap s $sinks { lindex $s 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $max_span || [llength $sinks] < 2 * $min_group} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_sinks_by_span [lrange $sorted 0 [expr {$half - 1}]] $max_span $min_group] \
        [split_sinks_by_span [lrange $sorted $half end] $max_span $min_group]]
}

proc clone_clock_gates {block max_span min_group} {
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {round($max_span * $dbu)}]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set clones 0
    set cloned_gates 0
    foreach gate $gates {
        set gclk [[$gate findITerm GCLK] getNet]
        if {$gclk eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$gclk getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
        if {[llength $sinks] == 0} {
            continue
        }
        set groups [split_sinks_by_span $sinks $span $min_group]
        if {[llength $groups] < 2} {
            continue
        }
        incr cloned_gates
        set master [$gate getMaster]
        set index 0
        foreach group $groups {
            set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $group { lindex $s 1 }]]] / [llength $group])}]
            set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $group { lindex $s 2 }]]] / [llength $group])}]
            if {$index == 0} {
                $gate setLocation $cx $cy
                $gate setPlacementStatus PLACED
                incr index
                continue
            }
            set name "[$gate getName]_clone$index"
            set clone [odb::dbInst_create $block $master $name]
            foreach iterm [$gate getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                set tie ""
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                        set tie $driver
                    }
                }
                if {$tie ne ""} {
                    set tie_inst [odb::dbInst_create $block [[$tie getInst] getMaster] "${name}_[$mterm getName]_tie"]
                    set net [odb::dbNet_create $block "${name}_[$mterm getName]_tie_net"]
                    [$tie_inst findITerm [[$tie getMTerm] getName]] connect $net
                    $tie_inst setLocation $cx $cy
                    $tie_inst setPlacementStatus PLACED
                }
                [$clone findITerm [$mterm getName]] connect $net
            }
            set new_gclk [odb::dbNet_create $block "[$gclk getName]_clone$index"]
            $new_gclk setSigType CLOCK
            [$clone findITerm GCLK] connect $new_gclk
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $new_gclk
            }
            $clone setLocation $cx $cy
            $clone setPlacementStatus PLACED
            incr clones
            incr index
        }
    }
    puts "clock gates cloned: $cloned_gates gates, $clones clones"
    return $clones
}

# gated branches that arrive late
# Gates with large groups arrive after the ungated registers, up to 73 ps at
# SS in the tree of run top_grt_03, and hold repair then buffers every path
# from the tiles and the ungated registers into them. Each gate whose
# registers' mean arrival lies more than the threshold after the ungated
# mean has its CLK pin moved up the tree, past as many buffers as its
# lateness is worth, without passing the trunk.
proc advance_late_gates {block clock_port threshold} {
    sta::worst_slack_cmd max
    set root [[$block findBTerm $clock_port] getNet]
    set ungated {}
    set gates {}
    foreach pin [clock_leaf_pins $root] {
        if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
            lappend gates [$pin getInst]
        } else {
            lappend ungated $pin
        }
    }
    set reference [mean_register_arrival $ungated]
    set moved {}
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set mean [mean_register_arrival [clock_leaf_pins $output]]
        if {$mean eq "" || $mean - $reference <= $threshold} {
            continue
        }
        set late [expr {$mean - $reference}]
        set clock_pin [$gate findITerm CLK]
        set arrival [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
        set net [$clock_pin getNet]
        set target ""
        set gained 0.0
        for {set level 0} {$level < 6} {incr level} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
                [string match *_trunk_* [$driver getName]]} {
                break
            }
            set input [[$driver findITerm A] getNet]
            set advance [expr {$arrival - [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]}]
            if {$advance > $late + $threshold / 2.0} {
                break
            }
            set target $input
            set gained $advance
            set net $input
        }
        if {$target ne ""} {
            lappend moved [list $clock_pin $target]
            puts [format "clock gate %s: registers %.1f ps late, CLK moved up %.1f ps" [$gate getName] $late $gained]
        }
    }
    foreach entry $moved {
        lassign $entry clock_pin target
        $clock_pin disconnect
        $clock_pin connect $target
    }
    puts "late clock gates moved up: [llength $moved] of [llength $gates]"
}

# clock buffers left without a load
# Moving a late gate up the tree can leave the buffers that it passed
# driving nothing (three in the clock-tree stage of run top_grt_05); they
# are removed, back to the first buffer that still has a load.
proc remove_unloaded_clock_buffers {block} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            # the tree builder's dummy loads have no output net, and stay
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
    puts "unloaded clock buffers removed: $removed"
}
